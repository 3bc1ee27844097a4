# ============================================================================
# clock_eco.tcl: clock sinks on the extracted wires of the routed top (ECO)
# ============================================================================
# Sourced by eco.tcl after clock_top.tcl, whose clock_driver_of and
# remove_unloaded_clock_buffers it uses.

# The sign-off clocks check holds the registers on port paths within 5% of
# the period of their mean, at every corner. T24's tree stage balanced the
# sinks on placement estimates at the slow corner; on its routed sign-off,
# 17 of 585 core_clk port registers stood over 58.8 ps after their mean at
# TT and 20 at FF (worst u_cpl_ingress.ready_held, 65.7 and 72.9 ps), and
# none at SS. Read on that run's parasitics, the latest of them hang one to
# three balance buffers (skew_core_clk_*) behind leaf buffers that their
# trunk reaches over 85 to 100 um of wire: such a leaf arrives 17 ps after
# the mean at SS but 63 ps after it at FF, where the cells are faster and
# the wire is not, and the balance chains behind it add 26 ps at SS and
# 15 ps at FF each. The tree stage cannot see this: on its placement
# estimates (T24's tree database) the port registers' mean latency is
# 580.7 ps at SS against 814.2 ps routed, and none stands more than 33.4 ps
# after it at SS or 20.2 ps at FF.
#
# On the ECO's extracted wires, each port register later than `late` ps
# after the port registers' mean at either corner moves up its chain of
# buffers, to the net in front of a buffer, where that net's arrival plus
# the register's present leaf step comes nearest the mean at both corners
# without falling `late` ps before it. Its new driver stays within `reach`
# um; buffers left without loads are removed. On T24's routed database and
# sign-off parasitics this moved 32 registers and took the latest from
# +69.9 to +35.7 ps at SS and from +93.9 to +68.4 ps at FF, against the mean
# of the 586 port registers that port_registers finds (the moved pins'
# new wires unrouted).

# Names of the flops reached from an input port, or reaching an output
# port, through combinational cells alone (clock and scan ports aside)
proc port_registers {{skip {clk|scan_}}} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[regexp $skip [$bterm getName]] || $net eq "NULL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {[dict exists $seen $forward/[$net getName]]} {
        continue
      }
      dict set seen $forward/[$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match ICG* $master] ||
            ($forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal])} {
          continue
        }
        if {[string match DFF* $master] || [string match SDF* $master]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) &&
              $next ne "NULL" && ![$next isSpecial]} {
            lappend queue $next
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Latency of each port register's clock pin, {pin {slow ps fast ps}}
proc port_register_latencies {clock} {
  lassign [::clock_arrival::measure $clock] name registers means
  set ports {}
  foreach inst_name [port_registers] {
    dict set ports $inst_name 1
  }
  set found {}
  dict for {pin corners} $registers {
    if {[dict exists $ports [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      dict set found $pin [dict map {scene time} $corners {expr {1e12 * $time}}]
    }
  }
  return $found
}

proc port_register_spread {latencies} {
  set figures {}
  foreach scene {slow fast} {
    set values [lmap {pin corners} $latencies {dict get $corners $scene}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set figures $scene mean $mean
    dict set figures $scene late [expr {[tcl::mathfunc::max {*}$values] - $mean}]
    dict set figures $scene early [expr {$mean - [tcl::mathfunc::min {*}$values]}]
  }
  return $figures
}

proc step_back_late_port_registers {clock summary {late 40.0} {reach 45.0}} {
  set roots [register_clock_roots]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set latencies [port_register_latencies $clock]
  if {![dict size $latencies]} {
    return 0
  }
  set before [port_register_spread $latencies]
  set out [open $summary a]
  puts $out "== late port registers of $clock (ps from the port registers' mean)"
  foreach scene {slow fast} {
    puts $out [format "before: %s mean %.1f, latest +%.1f, earliest -%.1f (%d registers)" $scene \
      [dict get $before $scene mean] [dict get $before $scene late] [dict get $before $scene early] \
      [dict size $latencies]]
  }
  set moved 0
  set kept 0
  dict for {pin corners} $latencies {
    set worst [tcl::mathfunc::max {*}[lmap scene {slow fast} {
      expr {[dict get $corners $scene] - [dict get $before $scene mean]}}]]
    if {$worst <= $late} {
      continue
    }
    set driver [clock_driver_of $pin]
    if {$driver eq ""} {
      continue
    }
    set at_driver [::clock_arrival::at_vertex [lindex [$driver vertices] 0] rise]
    set step {}
    foreach scene {slow fast} {
      dict set step $scene [expr {[dict get $corners $scene] - 1e12 * [dict get $at_driver $clock $scene]}]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set best ""
    set best_cost $worst
    set current $driver
    for {set depth 1} {$depth <= 8} {incr depth} {
      set inst [sta::sta_to_db_inst [$current instance]]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set upstream [clock_driver_of [[$current instance] find_pin A]]
      if {$upstream eq ""} {
        break
      }
      lassign [[sta::sta_to_db_pin $upstream] getAvgXY] found ux uy
      if {(abs($x - $ux) + abs($y - $uy)) / $dbu > $reach} {
        break
      }
      set arrival [::clock_arrival::at_vertex [lindex [$upstream vertices] 0] rise]
      set deviations [lmap scene {slow fast} {expr {1e12 * [dict get $arrival $clock $scene] +
        [dict get $step $scene] - [dict get $before $scene mean]}}]
      if {[tcl::mathfunc::min {*}$deviations] < -$late} {
        break
      }
      set cost [tcl::mathfunc::max {*}[lmap value $deviations {expr {abs($value)}}]]
      if {$cost < $best_cost - 5.0} {
        set best $upstream
        set best_cost $cost
        set best_depth $depth
      }
      set current $upstream
    }
    if {$best eq ""} {
      incr kept
      puts $out [format "  %-50s +%.1f, kept" [sta::get_full_name $pin] $worst]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [[sta::sta_to_db_pin $best] getNet]
    incr moved
    puts $out [format "  %-50s +%.1f, %d buffers up to %s, about %.1f" [sta::get_full_name $pin] $worst \
      $best_depth [sta::get_full_name $best] $best_cost]
  }
  set removed [remove_unloaded_clock_buffers]
  puts $out "$clock: $moved port registers moved up their chains, $kept kept, $removed buffers without loads removed"
  close $out
  check_clock_roots $roots $summary "the late port register step of $clock"
  utl::info FLW 75 "$clock: $moved late port registers moved up their clock chains, $removed buffers removed"
  return $moved
}
