# ============================================================================
# eco_hold.tcl: the ECO's hold buffers at output ports, on CI's placed slice
# ============================================================================
# Four of the slice's output ports are given a hold requirement 300 ps
# beyond their paths (a minimum output delay of -300 ps) and room for setup
# (a maximum of 0), and the ECO's hold step (flow/scripts/eco_hold.tcl) runs
# one round at a margin of -100 ps, below which no register pin of the
# placed slice stands. Each port must keep its port buffer as its driver,
# with the new buffers in front of that buffer's input, and must read more
# hold slack than before; no other pin may get a buffer. ECO_HOLD_CASE names
# a script that replaces one of the step's procedures (a fault case).

source $::env(SCRIPTS_DIR)/platform.tcl
load_checkpoint $build/5_1_gpl.odb
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

source $::env(SCRIPTS_DIR)/eco_hold.tcl
if {[info exists ::env(ECO_HOLD_CASE)] && $::env(ECO_HOLD_CASE) ne ""} {
  source $::env(ECO_HOLD_CASE)
}

set block [ord::get_db_block]
proc fail {message} {
  utl::error FLW 122 "eco_hold: $message"
}

# The port's net and the instance that drives it
proc port_driver {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Four output ports behind a port buffer, first by name
set ports {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [port_driver $bterm]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set path_ends [find_timing_paths -path_delay min -to [get_ports [$bterm getName]]]
  if {![llength $path_ends]} {
    continue
  }
  set clock [get_name [[lindex $path_ends 0] target_clk]]
  lappend ports [list [$bterm getName] [$driver getName] $clock]
  if {[llength $ports] == 4} {
    break
  }
}
if {[llength $ports] < 4} {
  fail "only [llength $ports] timed output ports behind a port buffer"
}

proc hold_slack {port} {
  set path_ends [find_timing_paths -path_delay min -to [get_ports $port]]
  return [sta::time_sta_ui [[lindex $path_ends 0] slack]]
}

foreach item $ports {
  lassign $item port driver clock
  set_output_delay -clock $clock -min -300 [get_ports $port]
  set_output_delay -clock $clock -max 0 [get_ports $port]
  dict set before $port [hold_slack $port]
  puts [format "port %s (driver %s, clock %s): hold %.1f ps" $port $driver $clock [dict get $before $port]]
}

lassign [insert_hold_buffers -100 BUFx2_ASAP7_75t_$first_tag [get_ports {scan_en scan_mode}] 1] added skipped
if {$added == 0} {
  fail "no hold buffers added ([llength $skipped] pins left: $skipped)"
}

set driven {}
foreach item $ports {
  lassign $item port driver clock
  set bterm [$block findBTerm $port]
  set now [port_driver $bterm]
  if {$now eq "" || [$now getName] ne $driver} {
    fail "$port is driven by [expr {$now eq "" ? "nothing" : [$now getName]}], not its port buffer $driver"
  }
  set input_net [[$now findITerm A] getNet]
  set source ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [[$iterm getInst] getName]
    }
  }
  if {![string match eco_hold_* $source]} {
    fail "$driver/A of $port is driven by '$source', not by a hold buffer"
  }
  lappend driven $source
  set after [hold_slack $port]
  puts [format "port %s: hold %.1f ps after, %.1f before" $port $after [dict get $before $port]]
  if {$after <= [dict get $before $port]} {
    fail "$port: hold slack did not rise ($after ps after, [dict get $before $port] before)"
  }
}

# Every new buffer stands in a chain in front of one of the four
foreach inst [$block getInsts] {
  if {![string match eco_hold_* [$inst getName]]} {
    continue
  }
  set chain_end $inst
  for {set k 0} {$k < 10} {incr k} {
    set out_net [[$chain_end findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      fail "hold buffer [$inst getName] drives [llength $loads] cells"
    }
    set chain_end [lindex $loads 0]
    if {![string match eco_hold_* [$chain_end getName]]} {
      break
    }
  }
  if {[$chain_end getName] ni [lmap item $ports {lindex $item 1}]} {
    fail "hold buffer [$inst getName] leads to [$chain_end getName], not to a port buffer of the four"
  }
}
puts "PASS eco_hold: $added buffers in front of the port buffers of [llength $ports] output ports"
