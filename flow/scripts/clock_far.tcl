# ============================================================================
# clock_far.tcl: register clock pins far from their tree buffer (ECO)
# ============================================================================
# Sourced by eco.tcl where ECO_FAR_CLOCK_UM is set (the slice).
#
# S33's sign-off clocks check found two register clock pins over the 60 ps
# clock slew limit at TT: bypass_data[101] (86.8 ps) and beat_slot[5]
# (82.1 ps, read on the same parasitics in a separate timing session). The
# tree stage had hung each on a buffer's net whose other sinks lie
# elsewhere, 53.0 um and 57.9 um of wire from the buffer, and its slew grows
# along that wire. The next register out, 46.9 um from its buffer, passed.
# S33b gave every far sink a buffer of its own; that took the tree's own
# buffers too, and the new nets, timed without wires, misled the hold
# repair (hold -77.6 ps at FF at sign-off).
#
# Here a register whose clock pin stands more than `limit` um (Manhattan)
# from the buffer that drives it is moved, pin only, to another net of the
# same tree below the same root (the clock port or a clock gate's output):
# one driven at the same depth first, else one a level deeper, nearest
# first, within `limit` um of the pin, and never to more sinks than the
# tree's fullest net of that depth already drives. A move must not cost
# setup: the register's clock arrives when the new driver's output does, so
# the paths into it gain that step and the paths out of it lose it, and the
# estimate must stay no worse than the register's present slack (or zero).
# The moved pins' old and new nets are routed again by the ECO, and the hold
# repair that follows reads them with the old nets' extracted wires and the
# new pin a few um from its driver, without wire.
#
# A first version without the setup test moved beat_slot[5] a level down,
# 46.6 ps later, and took the slice's worst setup path (beat_slot[5] to the
# bypass clock gate's enable) from -68.8 to -104.2 ps on the routed slice
# and its routed sign-off parasitics (S34, S33's route built again). With
# the test, on the same database, bypass_data[101] moves to a sibling leaf
# 4.3 um away, 87.4 ps earlier, and beat_slot[5] is kept: every net within
# 50 um would cost it 24 to 47 ps of setup.

namespace eval clock_far {
  variable depth_of {}
  variable root_of {}
}

proc clock_far::is_register {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match DFF* $master] || [string match SDF* $master]}
}

proc clock_far::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Depth (buffers from the root) and root name of a clock net, memoized
proc clock_far::place_net {net} {
  variable depth_of
  variable root_of
  set name [$net getName]
  if {[dict exists $depth_of $name]} {
    return
  }
  set driver [driver $net]
  set inst [expr {$driver eq "" ? "" : [$driver getInst]}]
  if {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]} {
    set input [$inst findITerm A]
    set upper [$input getNet]
    if {$upper ne "NULL"} {
      place_net $upper
      dict set depth_of $name [expr {[dict get $depth_of [$upper getName]] + 1}]
      dict set root_of $name [dict get $root_of [$upper getName]]
      return
    }
  }
  dict set depth_of $name 0
  dict set root_of $name [expr {$inst eq "" ? $name : [$inst getName]}]
}

# Worst setup slack (ps) of the paths into a register (its data and scan
# inputs) and out of it, and its clock pin's arrival (ps), all at the slow
# corner's worst
proc clock_far::register_timing {inst} {
  set into 1e6
  set from 1e6
  foreach iterm [$inst getITerms] {
    set mterm [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial] || $mterm in {CLK SE}} {
      continue
    }
    set slack [get_property [get_pins [$iterm getName]] slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set from [expr {min($from, $slack)}]
    } else {
      set into [expr {min($into, $slack)}]
    }
  }
  set arrival [get_property [get_pins [[$inst findITerm CLK] getName]] arrival_max_rise]
  return [list $into $from $arrival]
}

proc clock_far::distance {a b dbu} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / $dbu}
}

proc clock_far::move_far_sinks {summary limit} {
  variable depth_of
  variable root_of
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # Register clock pins and the buffer-driven nets of their trees
  set sinks {}
  set nets {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [$clock getNet]
    place_net $net
    lappend sinks $clock
    dict set nets [$net getName] $net
  }
  # Every net of the trees above the registers' nets, for the deeper search
  foreach name [dict keys $depth_of] {
    if {![dict exists $nets $name]} {
      dict set nets $name [$block findNet $name]
    }
  }
  # Register sinks per net and the fullest net of each depth and root
  set load {}
  set fullest {}
  dict for {name net} $nets {
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        incr count
      }
    }
    dict set load $name $count
    set key [dict get $root_of $name]/[dict get $depth_of $name]
    if {![dict exists $fullest $key] || [dict get $fullest $key] < $count} {
      dict set fullest $key $count
    }
  }

  set out [open $summary a]
  puts $out "== register clock pins over $limit um from their tree buffer"
  set moved 0
  set kept 0
  foreach clock $sinks {
    set net [$clock getNet]
    set driver [driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set far [distance $clock $driver $dbu]
    if {$far <= $limit} {
      continue
    }
    set name [$net getName]
    set root [dict get $root_of $name]
    set depth [dict get $depth_of $name]
    set pin_name "[[$clock getInst] getName]/CLK"
    lassign [register_timing [$clock getInst]] into from arrival
    set before [expr {min($into, $from)}]
    set floor [expr {min($before, 0.0)}]
    set candidates {}
    foreach want [list $depth [expr {$depth + 1}]] {
      dict for {other other_net} $nets {
        if {$other eq $name || [dict get $root_of $other] ne $root ||
            [dict get $depth_of $other] != $want} {
          continue
        }
        if {[dict get $load $other] + 1 > [dict get $fullest $root/$want]} {
          continue
        }
        set other_driver [driver $other_net]
        if {$other_driver eq "" ||
            ![string match BUF* [[[$other_driver getInst] getMaster] getName]]} {
          continue
        }
        set um [distance $clock $other_driver $dbu]
        if {$um < $limit} {
          lappend candidates [list $want $um $other $other_driver]
        }
      }
    }
    # Same depth first, then by distance. The clock then arrives when the
    # new driver's output does (the few um of new wire aside), `step` ps from
    # now: the paths into the register gain the step and those out of it
    # lose it. The first net that leaves the register's setup slack no worse
    # than before (or than zero) wins; hold is repaired below.
    set best ""
    set tried {}
    foreach candidate [lsort -integer -index 0 [lsort -real -index 1 $candidates]] {
      lassign $candidate want um other other_driver
      set step [expr {[get_property [get_pins [$other_driver getName]] arrival_max_rise] - $arrival}]
      set after [expr {min($into + $step, $from - $step)}]
      if {$after >= $floor} {
        set best $other
        break
      }
      lappend tried [format "%s %.1f um, %+.1f ps, setup %.1f ps" $other $um $step $after]
    }
    if {$best eq ""} {
      incr kept
      puts $out [format "  %-48s %6.1f um from %s (depth %d, setup slack %.1f ps), kept: %s" \
        $pin_name $far $name $depth $before \
        [expr {[llength $tried] ? "every net within $limit um costs setup ([join $tried {; }])" :
               "no net of depth $depth or [expr {$depth + 1}] within $limit um"}]]
      continue
    }
    $clock disconnect
    $clock connect [dict get $nets $best]
    dict incr load $best
    dict incr load $name -1
    incr moved
    puts $out [format "  %-48s %6.1f um from %s (depth %d) to %s (depth %d), %.1f um, clock %+.1f ps; setup slack %.1f to %.1f ps" \
      $pin_name $far $name $depth $best $want $um $step $before $after]
  }
  puts $out "$moved register clock pins moved, $kept kept"
  close $out
  utl::info FLW 132 "$moved register clock pins over $limit um from their buffer moved to a nearer net, $kept kept"
  return $moved
}
