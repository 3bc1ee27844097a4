# ============================================================================
# check_chains.tcl: stitched slice against its scan targets
# ============================================================================

# A check that cannot run stops with a code of its own, never a pass
proc cannot_run {message} {
  utl::error FLW 44 "scan check cannot run: $message"
}

set db_file $::env(CHECK_DB)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
if {![file readable $db_file]} {
  cannot_run "no database $db_file"
}
read_db $db_file

set block  [ord::get_db_block]
set faults {}
set lines  {}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# clock, first and last chain
set chain_plan     {core_clk 0 10 ring_clk 11 11}
set length_spread  1

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set setting [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : ""}]
if {![llength $setting] || [llength $setting] % 3 || [catch {dict size $setting}]} {
  cannot_run "SCAN_CHAINS is not a list of clock, first and last chain: {$setting}"
}
if {[list {*}$setting] ne $chain_plan} {
  lappend faults "settings: SCAN_CHAINS is {$setting}, the slice has {$chain_plan}"
}

set clock_of_chain {}
foreach {clock first last} $chain_plan {
  for {set chain $first} {$chain <= $last} {incr chain} {
    dict set clock_of_chain $chain $clock
  }
}
set chain_count [dict size $clock_of_chain]

set ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    incr ports
    if {![dict exists $clock_of_chain $chain]} {
      lappend faults "ports: scan_in\[$chain\] is on no chain of the plan"
    }
  }
}
lappend lines [format "chains                    %d planned, %d scan_in ports" $chain_count $ports]

# ----------------------------------------------------------------------------
# Clock of every scan flop
# ----------------------------------------------------------------------------
# Each clock net is traced back through buffers, inverters and clock gates
# to its input port.
proc clock_root {net depth} {
  if {$depth > 40} {
    cannot_run "clock of net [$net getName] not found within 40 cells"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [clock_root [[$driver findITerm CLK] getNet] [expr {$depth + 1}]]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [clock_root [[$driver findITerm A] getNet] [expr {$depth + 1}]]
    }
    return "[$driver getName] ($master)"
  }
  return "undriven [$net getName]"
}

set scan_flops {}
set roots {}
set unscanned 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    incr unscanned
    lappend faults "full scan: [$inst getName] ($master_name) is not a scan flop"
    continue
  }
  if {![string match SDFH* $master_name]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    lappend faults "clocks: [$inst getName] has no clock"
    dict set scan_flops [$inst getName] none
    continue
  }
  if {![dict exists $roots [$clock_net getName]]} {
    dict set roots [$clock_net getName] [clock_root $clock_net 0]
  }
  dict set scan_flops [$inst getName] [dict get $roots [$clock_net getName]]
}
if {![dict size $scan_flops]} {
  cannot_run "no scan flop in $db_file"
}
lappend lines [format "scan flops                %d, %d other registers" [dict size $scan_flops] $unscanned]

# ----------------------------------------------------------------------------
# Chains from scan_in to scan_out
# ----------------------------------------------------------------------------
# The next link of a chain is every scan input and scan_out port that the
# net reaches through buffers and inverters, which repair may insert on it.
# Functional loads are passed over.
set buffer_depth 8

proc scan_links {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < $::buffer_depth} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_links $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set chain_of {}
set lengths {}
lappend lines [format "%-6s %-10s %6s %13s  %s" chain clock flops synchronizers ends]
dict for {chain clock} $clock_of_chain {
  set label "chain $chain"
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
    lappend faults "$label: scan_in\[$chain\] is missing or unconnected"
    continue
  }

  set net   [$in_bterm getNet]
  set last  "scan_in\[$chain\]"
  set count 0
  set pairs 0
  set clocks {}
  set end ""
  while {1} {
    set links [scan_links $net 0]
    if {[llength $links] != 1} {
      set names {}
      foreach link $links {
        lassign $link kind item
        lappend names [expr {$kind eq "flop" ? [$item getName] : $item}]
      }
      if {![llength $links]} {
        lappend faults "$label: cut after $last, $count flops in, no scan input or scan_out follows"
      } else {
        lappend faults "$label: forks after $last into [join [lrange $names 0 3] {, }]"
      }
      break
    }
    lassign [lindex $links 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }

    set name [$item getName]
    if {[dict exists $chain_of $name]} {
      lappend faults "$label: $name at position $count is already on chain [dict get $chain_of $name]"
      break
    }
    dict set chain_of $name $chain
    dict set clocks [dict get $scan_flops $name] 1
    incr count
    if {[string match {*.stage1*} $name]} {
      incr pairs
    }
    set last $name
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend faults "$label: cut at $name, whose QN is unconnected"
      break
    }
  }

  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend faults "$label: runs from scan_in\[$chain\] to $end"
  }
  if {$count && [dict keys $clocks] ne [list $clock]} {
    lappend faults "$label: clocked by [join [lsort [dict keys $clocks]] {, }], not $clock alone"
  }
  dict lappend lengths $clock [list $count $pairs]
  lappend lines [format "%-6d %-10s %6d %13d  scan_in\[%d\] to %s" $chain \
    [join [lsort [dict keys $clocks]] ,] $count $pairs $chain [expr {$end eq "" ? "(no end)" : $end}]]
}

lappend lines ""

set left [expr {[dict size $scan_flops] - [dict size $chain_of]}]
if {$left} {
  set example {}
  dict for {name clock} $scan_flops {
    if {![dict exists $chain_of $name]} {
      lappend example $name
      if {[llength $example] == 3} {
        break
      }
    }
  }
  lappend faults "chains: $left scan flops on no chain, among them [join $example {, }]"
}

# ----------------------------------------------------------------------------
# Lengths
# ----------------------------------------------------------------------------
# The chains of a clock share its flops evenly, so none holds more than its
# share rounded up, and two differ by one flop at most. A synchronizer's
# second stage always follows its first, whatever the cut, so it is not
# counted against the share of its chain.
dict for {clock chains} $lengths {
  set flops 0
  dict for {name root} $scan_flops {
    if {$root eq $clock} {
      incr flops
    }
  }
  set share [expr {($flops + [llength $chains] - 1) / [llength $chains]}]
  set counted {}
  foreach chain $chains {
    lassign $chain count pairs
    lappend counted [expr {$count - $pairs}]
  }
  set longest  [tcl::mathfunc::max {*}$counted]
  set shortest [tcl::mathfunc::min {*}$counted]
  lappend lines [format "%-10s %6d flops, %d to %d a chain besides second stages (at most %d, spread %d)" \
    $clock $flops $shortest $longest $share $length_spread]
  if {$longest > $share} {
    lappend faults "lengths: a $clock chain holds $longest flops besides second stages, above $share"
  }
  if {$longest - $shortest > $length_spread} {
    lappend faults "lengths: $clock chains hold $shortest to $longest flops besides second stages"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set report [open $reports/check_chains.txt w]
puts $report "Scan targets on [file tail $db_file]\n"
puts $report [join $lines \n]
puts $report "\n[llength $faults] faults"
foreach fault $faults {
  puts $report "  $fault"
}
close $report

puts [join $lines \n]
if {[llength $faults]} {
  utl::error FLW 42 "[llength $faults] scan faults:\n[join [lrange $faults 0 29] \n]"
}
utl::info FLW 43 "scan targets met"
