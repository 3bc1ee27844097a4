# ============================================================================
# eco_electrical.tcl: slew and capacitance repair on extracted wires
# ============================================================================
# The resizer's repair_design judges each net that it adds as wire-free,
# because the extracted parasitics describe only the nets that were routed.
# On T24's ECO (T24f) it put BUFx2 repeaters 17 to 19 um after their
# drivers with up to 186 um of wire to the next buffer (472 ps of slew at
# sign-off), and it left nets that only the extracted wires show as slow: a
# placement buffer (BUFx24) feeding 99 scan enable pins over 55 um read
# 548 ps at FF, because the router chained the pins on the lower layers.
# This pass works from the violators that sign-off's parasitics show and
# repairs each net by its shape, with buffers placed where the loads are:
#   - the loads are grouped by recursive halving until each group holds at
#     most ECO_GROUP_LOADS pins in a box of ECO_GROUP_UM; with more than one
#     group, each gets a buffer at its centroid;
#   - a group (or a net of one group) more than ECO_REPEAT_UM from its driver
#     gets repeaters along the line from the driver, each segment shorter
#     than ECO_REPEAT_UM;
#   - a net of one near group has its driver sized up when the driver is a
#     buffer, else a buffer beside the driver takes the loads.
# Locations inside a hardened block or off the rows are moved to the nearest
# row, so that the legalization that follows moves no buffer far.
# The driver's net keeps its extracted wire to the old loads until it is
# routed again, so its slew reads as before the repair: the nets that this
# pass repaired are returned, for the caller to keep the resizer off them.

proc eco_env {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# Violating pins from report_check_types, written to a report and read back
proc extracted_violators {file} {
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      set section $kind
    } elseif {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      if {$section eq ""} {
        utl::error FLW 130 "unparsed violator line in $file: $line"
      }
      lappend pins $name
    }
  }
  return $pins
}

# Recursive halving of {iterm x y} items along the longer side of their box
proc eco_groups {items max_loads max_dbu} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= 1 || ([llength $items] <= $max_loads && $w <= $max_dbu && $h <= $max_dbu)} {
    return [list $items]
  }
  set index [expr {$w >= $h ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_dbu] \
                 [eco_groups [lrange $sorted $half end] $max_loads $max_dbu]]
}

# The nearest point on a row, outside every block
proc eco_legal_point {x y} {
  set block [ord::get_db_block]
  foreach inst $::eco_blocks {
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set margin 2000
      set moves [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] d x y
    }
  }
  # The row nearest in y, then the point clamped to its extent
  set best ""
  foreach row $::eco_rows {
    lassign $row ry rx0 rx1
    set d [expr {abs($ry - $y) + ($x < $rx0 ? $rx0 - $x : ($x > $rx1 ? $x - $rx1 : 0))}]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $ry $rx0 $rx1]
    }
  }
  lassign $best d ry rx0 rx1
  return [list [expr {min(max($x, $rx0), $rx1 - 2000)}] $ry]
}

proc eco_insert {master loads x y prefix} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [eco_legal_point [expr {int($x)}] [expr {int($y)}]] lx ly
  set name ${prefix}_$::eco_electrical_count
  set buffer [insert_buffer -buffer_cell $master -load_pins $loads \
    -location [list [expr {$lx / $dbu}] [expr {$ly / $dbu}]] -buffer_name $name -net_name ${name}_net]
  [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
  incr ::eco_electrical_count
  return $buffer
}

# Centroid of {iterm x y} items and the timer's pins of their iterms
proc eco_centroid {items} {
  set sx 0.0
  set sy 0.0
  set pins {}
  foreach item $items {
    lassign $item iterm x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}] $pins]
}

# Repeaters in front of the load pins, from the far end back to the driver
proc eco_repeat {master loads dx dy tx ty repeat_dbu} {
  set d [expr {abs($tx - $dx) + abs($ty - $dy)}]
  set count [expr {int(ceil(double($d) / $repeat_dbu)) - 1}]
  for {set i $count} {$i >= 1} {incr i -1} {
    set f [expr {double($i) / ($count + 1)}]
    set buffer [eco_insert $master $loads [expr {$dx + $f * ($tx - $dx)}] [expr {$dy + $f * ($ty - $dy)}] eco_repeat]
    set loads [list [get_pins [get_full_name $buffer]/A]]
  }
  return [expr {max($count, 0)}]
}

proc repair_extracted_electrical {summary report} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set max_loads [eco_env ECO_GROUP_LOADS 16]
  set group_dbu [expr {int([eco_env ECO_GROUP_UM 20] * $dbu)}]
  set repeat_dbu [expr {int([eco_env ECO_REPEAT_UM 100] * $dbu)}]
  set group_master BUFx4_ASAP7_75t_$::first_tag
  set repeat_master BUFx6f_ASAP7_75t_$::first_tag
  set ::eco_electrical_count 0
  set handled {}
  set ::eco_blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend ::eco_blocks $inst
    }
  }
  set ::eco_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::eco_rows [list [$box yMin] [$box xMin] [$box xMax]]
  }

  set pins [extracted_violators $report]
  set nets {}
  set skipped {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend skipped "$name (a port)"
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set nets [$net getName] $net
  }

  set out [open $summary a]
  puts $out "== extracted slew and capacitance repair: [llength $pins] pins on [dict size $nets] nets"
  set grouped 0
  set repeated 0
  set sized 0
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
      }
      if {[$iterm isOutputSignal]} {
        set driver [list $iterm $x $y]
      } else {
        lappend loads [list $iterm $x $y]
      }
    }
    if {[$net getSigType] eq "CLOCK" || $driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} {
      lappend skipped "$name (clock, port or undriven net)"
      continue
    }
    lassign $driver diterm dx dy
    lappend handled $net
    set groups [eco_groups $loads $max_loads $group_dbu]
    set line [format "  %-22s %3d loads, %2d groups:" $name [llength $loads] [llength $groups]]
    if {[llength $groups] > 1} {
      foreach group $groups {
        lassign [eco_centroid $group] cx cy gpins
        set buffer [eco_insert $group_master $gpins $cx $cy eco_group]
        incr grouped
        set r [eco_repeat $repeat_master [list [get_pins [get_full_name $buffer]/A]] $dx $dy $cx $cy $repeat_dbu]
        incr repeated $r
      }
      append line " a buffer each"
    } else {
      set far 0
      foreach item $loads {
        lassign $item iterm x y
        set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
      }
      if {$far > $repeat_dbu} {
        lassign [eco_centroid $loads] cx cy gpins
        set r [eco_repeat $repeat_master $gpins $dx $dy $cx $cy $repeat_dbu]
        incr repeated $r
        append line [format " %.0f um, %d repeaters" [expr {$far / $dbu}] $r]
      } else {
        set inst [$diterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(\S+)$} $master -> size tag] && $size < 12} {
          replace_cell [$inst getName] BUFx12f_ASAP7_75t_$tag
          append line " $master sized to BUFx12f"
        } else {
          set gpins {}
          foreach item $loads {
            lassign $item iterm x y
            lappend gpins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          }
          eco_insert $repeat_master $gpins $dx $dy eco_drive
          append line " $master given a buffer"
        }
        incr sized
      }
    }
    puts $out $line
  }
  puts $out "$grouped group buffers, $repeated repeaters, $sized drivers sized or buffered; [llength $skipped] pins or nets left: [lrange $skipped 0 9]"
  close $out
  utl::info FLW 131 "extracted electrical repair: $grouped group buffers, $repeated repeaters, $sized drivers sized or buffered on [dict size $nets] nets"
  return $handled
}
