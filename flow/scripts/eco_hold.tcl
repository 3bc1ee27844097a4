# ============================================================================
# eco_hold.tcl: hold buffers of the ECO (eco.tcl)
# ============================================================================
# Delay buffers go in front of each endpoint that misses hold by the margin,
# on the timing that the session holds (the extracted wires in the ECO), with
# the scan ports free, so that shift paths are mended too. Added nets carry
# no wire load until they are routed, which makes their delay look shorter
# than it will be, never longer. A pin gets no more buffers than its setup
# slack at the slow corner allows.

# The pin that an endpoint's buffers go in front of. A register or block
# input takes them itself. An output port takes them at the input of its
# driver on the failing path, the port buffer that placement puts on every
# output, so that the port keeps its driver; a port driven straight from a
# register output takes them itself. An output port has no instance pin, so
# it is taken from the path, never looked up by get_pins.
proc hold_buffer_pin {path_pins} {
  set pin [lindex $path_pins 0]
  if {![$pin is_top_level_port]} {
    return $pin
  }
  if {[llength $path_pins] >= 3} {
    set driver [lindex $path_pins 1]
    set input [lindex $path_pins 2]
    if {![$input is_top_level_port] && ![$driver is_top_level_port] &&
        [get_property $input direction] eq "input" &&
        ![get_property $input is_register_clock] &&
        [get_full_name [$input instance]] eq [get_full_name [$driver instance]]} {
      return $input
    }
  }
  return $pin
}

# The pins of each path end below the margin, from its endpoint back to its
# start, and its slack (ps). Path ends live only until the next timing
# query, so nothing else is asked while they are read.
proc hold_failing_paths {hold_margin} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
    lappend paths [list [[$path_end path] pins] [sta::time_sta_ui [$path_end slack]]]
  }
  return $paths
}

# Where the buffers of a pin are placed: at the pin, not at its cell's
# origin, since for a slice input the origin is the slice's lower-left
# corner; for a port, at its pin on the die's edge
proc hold_buffer_location {pin dbu} {
  if {[$pin is_top_level_port]} {
    set bterm [sta::sta_to_db_port [$pin port]]
    lassign [$bterm getFirstPinLocation] found x y
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  }
  if {!$found} {
    utl::error FLW 121 "hold buffers: no location for [get_full_name $pin]"
  }
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Rounds of buffers below the margin (ps). Returns the number of buffers
# added and the names of the pins left for lack of setup slack.
proc insert_hold_buffers {hold_margin delay_master scan_ports {rounds 4}} {
  set delay_fast 10.0
  set delay_slow 30.0
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set hold_buffers 0
  set hold_skipped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    unset_case_analysis $scan_ports
    # Worst slack of each buffer pin: two endpoints may share one
    set failing [dict create]
    set pins [dict create]
    foreach path [hold_failing_paths $hold_margin] {
      lassign $path path_pins slack
      set pin [hold_buffer_pin $path_pins]
      set pin_name [get_full_name $pin]
      if {![dict exists $failing $pin_name] || $slack < [dict get $failing $pin_name]} {
        dict set failing $pin_name $slack
        dict set pins $pin_name $pin
      }
    }
    set_case_analysis 0 $scan_ports
    utl::info FLW 112 "hold round $round: [dict size $failing] pins below $hold_margin ps"
    if {![dict size $failing]} {
      break
    }

    dict for {pin_name slack} $failing {
      set pin [dict get $pins $pin_name]
      set count [expr {min(6, int(ceil(($hold_margin - $slack) / $delay_fast)))}]
      set setup [get_property $pin slack_max]
      if {[string is double -strict $setup] && $setup < 1e6} {
        set count [expr {min($count, int(floor(($setup - 20.0) / $delay_slow)))}]
      }
      if {$count < 1} {
        lappend hold_skipped $pin_name
        continue
      }
      set location [hold_buffer_location $pin $dbu]
      for {set k 0} {$k < $count} {incr k} {
        set buffer [insert_buffer -buffer_cell $delay_master -load_pins $pin \
          -location $location \
          -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers]
        [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
        incr hold_buffers
      }
    }
  }
  utl::info FLW 113 "$hold_buffers hold buffers added; [llength $hold_skipped] pins left for lack of setup slack"
  return [list $hold_buffers $hold_skipped]
}
