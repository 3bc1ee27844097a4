# ============================================================================
# place_stages.tcl: slice stage registers beside their slices
# ============================================================================
# Each slice's completion and issue inputs are driven by its own stage
# registers (g_stage[k]), which must stand within a slice pitch of its pins
# so that the trunk's long wire ends at a register. The flops are packed
# into the rows next to the slice: above the south row's slices, each near
# the x of the pin that it drives, and in the spine beside the whole slice
# for the column. Slice 7's flops in the 5 um strip above it overflowed the
# trial route there (394 of 847 markers). They are fixed through global
# placement and released for repair and legalization.

set stage_block [ord::get_db_block]
set stage_dbu   [expr {double([$stage_block getDbUnitsPerMicron])}]

proc stage_um {value} {
  return [expr {round($value * $::stage_dbu)}]
}

# The slice pin that a stage flop drives, through at most two inverters or
# buffers, as {x y}; empty if none
proc stage_pin {inst slice} {
  set frontier [list $inst]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set owner [$load getInst]
          if {$owner eq $slice} {
            set box [$load getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
          if {[regexp {^(INV|BUF)} [[$owner getMaster] getName]]} {
            lappend next $owner
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

set stage_cells {}
for {set k 0} {$k < 8} {incr k} {
  set slice [$stage_block findInst u_slice$k]
  if {$slice eq "NULL"} {
    utl::error FLW 120 "place_stages: no u_slice$k"
  }
  lassign [list [[$slice getBBox] xMin] [[$slice getBBox] yMin] \
    [[$slice getBBox] xMax] [[$slice getBBox] yMax]] x0 y0 x1 y1

  # Stage flops with the slice pin each one drives
  set flops {}
  set pattern [format {g_stage\\\[%d\\\].*} $k]
  foreach inst [$stage_block getInsts] {
    if {[string match $pattern [$inst getName]] &&
        [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set pin [stage_pin $inst $slice]
      if {[llength $pin]} {
        lappend flops [list $inst {*}$pin]
      }
    }
  }
  if {[llength $flops] < 520} {
    utl::error FLW 121 "place_stages: only [llength $flops] stage flops of slice $k reach its pins"
  }

  # Rows next to the north edge
  set column [expr {$k >= 4}]
  if {$column} {
    # The wires to a column slice's pins cross the slice on M6 and M7 and
    # drop into the channel or strip above it at their pins, so its flops
    # spread over the spine beside the whole slice. Packed beside slice 7's
    # north-east corner, the global route of run T12 overflowed there (43 of
    # 55 cells); packed beside the channel mouths of slices 4 to 6, the
    # detailed route of T13 left 5,619 of its 6,406 violations after five
    # iterations at those mouths, on the stage and trunk nets.
    set box [list [expr {$x1 + [stage_um 0.5]}] $y0 [expr {$x1 + [stage_um 10]}] $y1]
    set flops [lsort -integer -decreasing -index 1 $flops]
  } else {
    set box [list [expr {$x0 + [stage_um 40]}] [expr {$y1 + [stage_um 0.5]}] \
      [expr {$x1 + [stage_um 5]}] [expr {$y1 + [stage_um 12]}]]
    set flops [lsort -integer -increasing -index 1 $flops]
  }
  lassign $box bx0 by0 bx1 by1
  set rows {}
  foreach row [$stage_block getRows] {
    set row_box [$row getBBox]
    set rx0 [expr {max([$row_box xMin], $bx0)}]
    set rx1 [expr {min([$row_box xMax], $bx1)}]
    if {[$row_box yMin] >= $by0 && [$row_box yMax] <= $by1 && $rx1 - $rx0 > [stage_um 5]} {
      lappend rows [list [expr {abs([$row_box yMin] - $y1)}] [$row_box yMin] $rx0 $rx1 \
        [[$row getSite] getWidth]]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  # Flops go to the nearest rows in turn, so that each row holds every n-th
  # pin and a flop stands at its pin's x where the row is free there
  set width 0
  set span 0
  foreach flop $flops {
    incr width [[[lindex $flop 0] getMaster] getWidth]
  }
  set count 0
  foreach row $rows {
    incr span [expr {[lindex $row 3] - [lindex $row 2]}]
    incr count
    if {0.7 * $span >= $width && !$column} {
      break
    }
  }
  if {0.7 * $span < $width} {
    utl::error FLW 122 "place_stages: the rows next to slice $k hold too few sites"
  }
  set rows [lrange $rows 0 [expr {$count - 1}]]
  set free {}
  foreach row $rows {
    lappend free [lindex $row 2]
  }
  set placed 0
  set index 0
  foreach flop $flops {
    lassign $flop inst pin_x pin_y
    set cell_width [[$inst getMaster] getWidth]
    set slot [expr {$index % $count}]
    incr index
    lassign [lindex $rows $slot] distance y rx0 rx1 site
    set x [lindex $free $slot]
    if {!$column} {
      set x [expr {max($x, $pin_x - $cell_width / 2)}]
    }
    set x [expr {$rx0 + (($x - $rx0 + $site - 1) / $site) * $site}]
    if {$x + $cell_width > $rx1} {
      set x [expr {$rx0 + (($rx1 - $cell_width - $rx0) / $site) * $site}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend stage_cells $inst
    lset free $slot [expr {$x + $cell_width}]
    incr placed
  }
  utl::info FLW 124 "place_stages: slice $k, $placed stage flops placed beside its pins"
}
