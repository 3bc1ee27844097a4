# ============================================================================
# scan_stitch.tcl: stitch the scan flops into chains by location
# ============================================================================
# Sourced by place.tcl after global placement, before legalization.
#
# SCAN_CHAINS lists, for each clock, the scan ports of its chains:
#   "core_clk 0 10 ring_clk 11 11" gives core_clk chains on scan_in[0..10]
#   and scan_out[0..10], ring_clk one chain on scan_in[11] and scan_out[11].
# Each chain holds the flops of one clock only (gated branches count with
# their clock). The flops of a clock are cut into strips of equal count
# across the core, one strip a chain, and each strip is walked as a snake in
# bands of SCAN_BAND_UM. With SCAN_BRANCHES = 1 each clock branch is walked
# whole instead, branches in order from west to east, and the sequence is
# cut into chains. A synchronizer's second stage is moved right behind
# its first stage, so that the first stage feeds the second stage only and no
# chain ends on a first stage.
#
# Writes reports/scan_chains.txt (one line a chain) and scan_chains.tsv in
# the build folder (every flop in shift order, for the shift simulation).

# A port buffer at the port's pin, which legalization moves into the rows
proc scan_port_buffer {bterm name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::first_tag]
  set buffer [odb::dbInst_create $block $master $name]
  set core   [$block getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Flops {x y inst} in snake order through bands of the given height
# (lsort is a stable merge sort)
proc scan_snake {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
  set band  [expr {round([expr {[info exists ::env(SCAN_BAND_UM)] ? $::env(SCAN_BAND_UM) : 5.0}] * $dbu)}]
  set spec  $::env(SCAN_CHAINS)
  set by_branch [expr {[info exists ::env(SCAN_BRANCHES)] && $::env(SCAN_BRANCHES)}]

  # --------------------------------------------------------------------------
  # Clock of every scan flop
  # --------------------------------------------------------------------------
  set roots {}
  proc ::scan_clock_root {net depth} {
    if {$depth > 40} {
      utl::error FLW 93 "clock of net [$net getName] not found within 40 cells"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 94 "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set pin CLK
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set pin A
    } else {
      utl::error FLW 95 "clock net [$net getName] is driven by [$driver getName] ($master)"
    }
    return [::scan_clock_root [[$driver findITerm $pin] getNet] [expr {$depth + 1}]]
  }

  set flops_of {}
  set by_name {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots [$clock_net getName]]} {
      dict set roots [$clock_net getName] [::scan_clock_root $clock_net 0]
    }
    set clock [dict get $roots [$clock_net getName]]
    dict lappend flops_of $clock $inst
    dict set by_name [$inst getName] $inst
  }

  # --------------------------------------------------------------------------
  # Synchronizer pairs
  # --------------------------------------------------------------------------
  # Synthesis names the second stage after the register that it feeds, so
  # it is found by structure: the flop whose D the first stage's output
  # reaches through inverters and buffers.
  proc ::scan_sync_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master]} {
        if {$pin eq "D"} {
          lappend found $inst
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < 4} {
        lappend found {*}[::scan_sync_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      } else {
        utl::error FLW 96 "synchronizer net [$net getName] feeds [$inst getName] ($master)"
      }
    }
    return $found
  }
  set second_of {}
  set is_second {}
  dict for {name inst} $by_name {
    if {![string match {*.stage1*} $name]} {
      continue
    }
    set partner [::scan_sync_loads [[$inst findITerm QN] getNet] 0]
    if {[llength $partner] != 1} {
      utl::error FLW 96 "synchronizer first stage $name feeds [llength $partner] flops"
    }
    dict set second_of $name [lindex $partner 0]
    dict set is_second [[lindex $partner 0] getName] 1
  }

  # --------------------------------------------------------------------------
  # Chains
  # --------------------------------------------------------------------------
  set tsv [open $::build/scan_chains.tsv w]
  puts $tsv "chain\tposition\tclock\tinstance"
  set report [open $::reports/scan_chains.txt w]
  puts $report "Scan chains of $::design, stitched by location after global placement\n"
  puts $report [format "%-6s %-10s %7s %9s  %-s" chain clock flops wire_um "first ... last"]
  set stitched 0
  set seen_clocks {}

  foreach {clock first last} $spec {
    lappend seen_clocks $clock
    if {![dict exists $flops_of $clock]} {
      utl::error FLW 97 "no scan flop on $clock"
    }
    set flops {}
    foreach inst [dict get $flops_of $clock] {
      if {![dict exists $is_second [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
      }
    }
    set chains [expr {$last - $first + 1}]
    set count  [llength $flops]

    # With SCAN_BRANCHES = 1 the flops of each clock branch (the clock net
    # at their pins before the tree: the port's or a clock gate's) stay
    # together, branches ordered west to east, so that few links of a chain
    # join branches of different insertion delay. Otherwise each chain is a
    # strip of the core.
    if {$by_branch} {
      set branches {}
      foreach flop $flops {
        set net [[[lindex $flop 2] findITerm CLK] getNet]
        dict lappend branches [$net getName] $flop
      }
      set keyed {}
      dict for {name members} $branches {
        set sum 0
        foreach flop $members {
          incr sum [lindex $flop 0]
        }
        lappend keyed [list [expr {$sum / [llength $members]}] $members]
      }
      set sequence {}
      foreach item [lsort -integer -index 0 $keyed] {
        lappend sequence {*}[::scan_snake [lindex $item 1] $band]
      }
    } else {
      set flops [lsort -integer -index 0 $flops]
    }

    for {set c 0} {$c < $chains} {incr c} {
      set lo [expr {$c * $count / $chains}]
      set hi [expr {($c + 1) * $count / $chains - 1}]
      if {$by_branch} {
        set members [lrange $sequence $lo $hi]
      } else {
        set members [::scan_snake [lrange $flops $lo $hi] $band]
      }
      set order {}
      foreach inst $members {
        lappend order $inst
        if {[dict exists $second_of [$inst getName]]} {
          lappend order [dict get $second_of [$inst getName]]
        }
      }

      set port [expr {$first + $c}]
      set in_bterm  [$block findBTerm "scan_in\[$port\]"]
      set out_bterm [$block findBTerm "scan_out\[$port\]"]
      if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
        utl::error FLW 98 "scan port $port is missing"
      }

      # Scan input: the output of the port's buffer, which is added where
      # the input was unread
      set in_net [$in_bterm getNet]
      if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$port"]
        $in_bterm connect $in_net
      }
      set in_buffer ""
      foreach iterm [$in_net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          set in_buffer [$iterm getInst]
        }
      }
      if {$in_buffer eq ""} {
        set in_buffer [::scan_port_buffer $in_bterm "scan_in_buffer_$port"]
        [$in_buffer findITerm A] connect $in_net
        [$in_buffer findITerm Y] connect [odb::dbNet_create $block "scan_in_buffered_$port"]
      }
      set in_net [[$in_buffer findITerm Y] getNet]

      # Scan output: a port buffer whose input synthesis tied low, or a tie
      # cell, which gives way to a new port buffer
      set out_net [$out_bterm getNet]
      set driver ""
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        utl::error FLW 99 "scan_out\[$port\] has no driver"
      }
      set driver_master [[$driver getMaster] getName]
      if {[regexp {^TIE} $driver_master]} {
        if {[llength [$out_net getITerms]] == 1} {
          odb::dbInst_destroy $driver
        } else {
          foreach iterm [$driver getITerms] {
            if {[$iterm getNet] eq $out_net} { $iterm disconnect }
          }
        }
        set out_buffer [::scan_port_buffer $out_bterm "scan_out_buffer_$port"]
        [$out_buffer findITerm Y] connect $out_net
        set tie_net NULL
      } elseif {[regexp {^BUF} $driver_master]} {
        set out_buffer $driver
        set tie_net [[$out_buffer findITerm A] getNet]
        [$out_buffer findITerm A] disconnect
      } else {
        utl::error FLW 99 "scan_out\[$port\] is driven by [$driver getName] ($driver_master)"
      }

      set previous $in_net
      set wire 0
      set last_xy ""
      set position 0
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        lassign [$inst getLocation] x y
        if {$last_xy ne ""} {
          lassign $last_xy lx ly
          incr wire [expr {abs($x - $lx) + abs($y - $ly)}]
        }
        set last_xy [list $x $y]
        puts $tsv "$port\t$position\t$clock\t[$inst getName]"
        incr position
      }
      [$out_buffer findITerm A] connect $previous
      set last_inst [lindex $order end]
      if {[string match {*.stage1*} [$last_inst getName]]} {
        utl::error FLW 100 "chain $port ends on synchronizer first stage [$last_inst getName]"
      }

      # A tie cell left without loads goes
      if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }

      puts $report [format "%-6d %-10s %7d %9.1f  %s ... %s" $port $clock [llength $order] \
        [expr {$wire / $dbu}] [[lindex $order 0] getName] [$last_inst getName]]
      incr stitched [llength $order]
    }
  }
  close $tsv

  # Every scan flop is on a chain
  set total 0
  dict for {clock insts} $flops_of {
    if {$clock ni $seen_clocks} {
      utl::error FLW 101 "[llength $insts] scan flops on $clock, which SCAN_CHAINS leaves out"
    }
    incr total [llength $insts]
  }
  if {$total != $stitched} {
    utl::error FLW 102 "$stitched of $total scan flops stitched"
  }
  puts $report "\n$stitched scan flops on [expr {[llength $spec] / 3}] clocks"
  close $report
  utl::info FLW 103 "$stitched scan flops stitched into chains"
}

scan_stitch
