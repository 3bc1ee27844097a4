# ============================================================================
# utilization.tcl: slice utilization and channel widths
# ============================================================================
# Limits:
#   slice outline       53% starting utilization, counted from the scan
#                       netlist, the hold-buffer allowance and the SRAMs,
#                       accepted from 52.5% to 53.5% (Sanukite-CIU
#                       Specification, 5.1 Slice outline)
#   bank pin channels   10 um before the pin edge of one bank, 20 um where
#                       two banks face each other (Sanukite-CIU Architecture,
#                       6 Floorplan; Specification, 5.2 Slice floorplan)
#   top channels        at most 12 um between slices, without rows, so
#                       nothing but taps stands in them (Specification,
#                       5.4 Die)
#   spine               28.080 um between u_slice0 and u_slice4
#                       (Specification, 5.4 Die)
#   edge strip          about 10 um, so that no slice touches the die edge
#                       (Architecture, 6 Floorplan)

source [file join [file dirname [info script]] verdict.tcl]

run_check check-utilization {
  set copy_dir [setting COPY_DIR]
  set start_target    53.0
  set start_tolerance 0.5
  set bank_channel    10.0
  set pair_channel    20.0
  set channel_limit   12.0
  set spine_width     28.080
  set strip_target    10.0

  proc area_of {block master} {
    return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }

  proc physical_only {master} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
  }

  # --------------------------------------------------------------------------
  # Slice: starting and placed utilization
  # --------------------------------------------------------------------------
  set scan  [read_copy [setting SLICE_SCAN_DB] $copy_dir]
  set slice [read_copy [setting SLICE_DB] $copy_dir]

  set scan_cells 0.0
  foreach inst [$scan getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![physical_only $master]} {
      set scan_cells [expr {$scan_cells + [area_of $scan $master]}]
    }
  }

  set core [$slice getCoreArea]
  set die  [$slice getDieArea]
  if {[llength [$slice getDieAreaPolygon]] && ![[$slice getDieAreaPolygon] isRect]} {
    fault "slice: the outline is not a rectangle"
  }
  set core_area [expr {[microns $slice [$core dx]] * [microns $slice [$core dy]]}]
  set macro_area  0.0
  set placed_area 0.0
  set macros {}
  foreach inst [$slice getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area_of $slice $master]}]
      lappend macros $inst
    } elseif {![physical_only $master]} {
      set placed_area [expr {$placed_area + [area_of $slice $master]}]
    }
  }

  set hold_record [odb::dbDoubleProperty_find $slice floorplan_hold_area_um2]
  if {$hold_record eq "NULL"} {
    error "the slice database carries no hold-buffer allowance (floorplan_hold_area_um2)"
  }
  set hold_area [$hold_record getValue]

  # The outline was sized from the netlist that the floorplan saw
  set cell_record [odb::dbDoubleProperty_find $slice floorplan_cell_area_um2]
  if {$cell_record eq "NULL"} {
    error "the slice database carries no record of the floorplan's cell area"
  }
  if {abs([$cell_record getValue] - $scan_cells) > 0.005 * $scan_cells} {
    fault [format "slice: the scan netlist holds %.1f um2 of cells, the floorplan was sized for %.1f" \
      $scan_cells [$cell_record getValue]]
  }
  set start [expr {100.0 * ($scan_cells + $hold_area + $macro_area) / $core_area}]
  set placed [expr {100.0 * ($placed_area + $macro_area) / $core_area}]

  figure [format "%-34s %9.3f x %.3f um" "slice die" [microns $slice [$die dx]] [microns $slice [$die dy]]]
  figure [format "%-34s %9.3f x %.3f um = %.1f um2" "slice core" [microns $slice [$core dx]] \
    [microns $slice [$core dy]] $core_area]
  figure [format "%-34s %9.1f um2" "scan netlist cells" $scan_cells]
  figure [format "%-34s %9.1f um2" "hold-buffer allowance" $hold_area]
  figure [format "%-34s %9.1f um2 (%d macros)" "macros" $macro_area [llength $macros]]
  figure [format "%-34s %9.1f%%  (limit %.1f%% +/- %.1f)" "starting utilization" $start \
    $start_target $start_tolerance]
  figure [format "%-34s %9.1f%%  (cells now placed, for reference)" "placed utilization" $placed]
  if {abs($start - $start_target) > $start_tolerance} {
    fault [format "slice: starting utilization %.1f%% is not %.1f%%" $start $start_target]
  }

  # --------------------------------------------------------------------------
  # Slice: channels before the SRAM pin edges
  # --------------------------------------------------------------------------
  # A macro's pin edge is the side of its box that its signal pins touch.
  proc pin_edge {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_box [$iterm getBBox]
      if {[$pin_box xMin] <= [$box xMin]} {
        incr west
      } elseif {[$pin_box xMax] >= [$box xMax]} {
        incr east
      }
    }
    if {$west == 0 && $east == 0} {
      error "[$inst getName]: no signal pin on its west or east edge"
    }
    return [expr {$west >= $east ? "west" : "east"}]
  }

  # Distance from the pin edge to the core edge or the nearest macro in
  # the same rows, and what faces it there
  proc channel_before {inst side core macros} {
    set box [$inst getBBox]
    if {$side eq "west"} {
      set gap [expr {[$box xMin] - [$core xMin]}]
    } else {
      set gap [expr {[$core xMax] - [$box xMax]}]
    }
    set facing core
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
        set distance [expr {[$box xMin] - [$other_box xMax]}]
      } elseif {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
        set distance [expr {[$other_box xMin] - [$box xMax]}]
      } else {
        continue
      }
      if {$distance < $gap} {
        set gap $distance
        set facing $other
      }
    }
    return [list $gap $facing]
  }

  figure ""
  figure [format "%-34s %-16s %-5s %9s %9s  %s" macro master edge "channel" "limit" facing]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    set side [pin_edge $inst]
    lassign [channel_before $inst $side $core $macros] gap facing
    set gap [microns $slice $gap]
    set facing_name core
    set needed ""
    if {$facing ne "core"} {
      set facing_name [$facing getName]
    }
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "fakeram_256x128"} {
      set needed $bank_channel
      if {$facing ne "core" && [[$facing getMaster] getName] eq "fakeram_256x128" &&
          [pin_edge $facing] ne $side} {
        set needed $pair_channel
      }
      if {$gap < $needed - 0.001} {
        fault [format "slice: %s has %.2f um before its pins, needs %.0f" [$inst getName] $gap $needed]
      }
    }
    figure [format "%-34s %-16s %-5s %9.2f %9s  %s" [string map {\\ ""} [$inst getName]] $master_name $side $gap \
      [expr {$needed eq "" ? "-" : [format %.1f $needed]}] [string map {\\ ""} $facing_name]]
  }
  figure "(tables: no width given for their channels, shown for reference)"

  # --------------------------------------------------------------------------
  # Top: slices, channels, spine and strip
  # --------------------------------------------------------------------------
  set top [read_copy [setting TOP_DB] $copy_dir]
  set top_die [$top getDieArea]
  set boxes {}
  foreach inst [$top getInsts] {
    if {[regexp {^u_slice(\d+)$} [$inst getName] -> k]} {
      dict set boxes $k [$inst getBBox]
    }
  }
  if {[lsort -integer [dict keys $boxes]] ne {0 1 2 3 4 5 6 7}} {
    error "the top holds slices [lsort [dict keys $boxes]], not u_slice0 to u_slice7"
  }

  # Gaps along the row (x) and up the column (y)
  set gaps {}
  for {set k 0} {$k < 3} {incr k} {
    set west [dict get $boxes $k]
    set east [dict get $boxes [expr {$k + 1}]]
    lappend gaps [list "channel u_slice$k-u_slice[expr {$k + 1}]" channel \
      [expr {[$east xMin] - [$west xMax]}] [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    if {[$west yMin] != [$east yMin]} {
      fault "top: u_slice$k and u_slice[expr {$k + 1}] do not stand in one row"
    }
  }
  for {set k 4} {$k < 7} {incr k} {
    set south [dict get $boxes $k]
    set north [dict get $boxes [expr {$k + 1}]]
    lappend gaps [list "channel u_slice$k-u_slice[expr {$k + 1}]" channel \
      [expr {[$north yMin] - [$south yMax]}] [$south xMin] [$south yMax] [$south xMax] [$north yMin]]
    if {[$south xMin] != [$north xMin]} {
      fault "top: u_slice$k and u_slice[expr {$k + 1}] do not stand in one column"
    }
  }
  set corner [dict get $boxes 0]
  set column [dict get $boxes 4]
  lappend gaps [list "spine u_slice0-u_slice4" spine [expr {[$column yMin] - [$corner yMax]}] \
    [$corner xMin] [$corner yMax] [$corner xMax] [$column yMin]]
  if {[$column xMin] != [$corner xMin]} {
    fault "top: the column does not stand over u_slice0"
  }

  figure ""
  figure [format "%-34s %9s  %s" "top gap" width limit]
  foreach gap $gaps {
    lassign $gap label kind width
    set width [microns $top $width]
    if {$kind eq "channel"} {
      set limit [format "at most %.1f" $channel_limit]
      if {$width > $channel_limit + 0.0005} {
        fault [format "top: %s is %.3f um wide" $label $width]
      }
    } else {
      set limit [format "%.3f" $spine_width]
      if {abs($width - $spine_width) > 0.0005} {
        fault [format "top: %s is %.3f um wide, not %.3f" $label $width $spine_width]
      }
    }
    if {$width <= 0} {
      fault "top: $label overlaps"
    }
    figure [format "%-34s %9.3f  %s" $label $width $limit]
  }

  # Strip between the slices and the west and south die edges
  set west_strip  [microns $top [expr {[$corner xMin] - [$top_die xMin]}]]
  set south_strip [microns $top [expr {[$corner yMin] - [$top_die yMin]}]]
  dict for {k box} $boxes {
    set west_strip  [expr {min($west_strip, [microns $top [expr {[$box xMin] - [$top_die xMin]}]])}]
    set south_strip [expr {min($south_strip, [microns $top [expr {[$box yMin] - [$top_die yMin]}]])}]
  }
  figure [format "%-34s %9.3f  about %.0f, above 0" "west edge strip" $west_strip $strip_target]
  figure [format "%-34s %9.3f  about %.0f, above 0" "south edge strip" $south_strip $strip_target]
  if {$west_strip <= 0 || $south_strip <= 0} {
    fault "top: a slice touches the die edge"
  }

  # Nothing but taps and wires in the channels
  set intruders {}
  foreach inst [$top getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] ||
        [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    foreach gap $gaps {
      lassign $gap label kind width x0 y0 x1 y1
      if {$kind eq "channel" && [$box xMax] > $x0 && [$box xMin] < $x1 &&
          [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend intruders "[$inst getName] in $label"
      }
    }
  }
  figure [format "%-34s %9d  none" "cells in channels (not taps)" [llength $intruders]]
  foreach text $intruders {
    fault "top: $text"
  }

  finish check-utilization "Partition utilization and channel widths\nslice scan netlist: [setting SLICE_SCAN_DB]\nslice: [setting SLICE_DB]\ntop:   [setting TOP_DB]"
}
