# ============================================================================
# check_floorplan.tcl: placed slice against its floorplan targets
# ============================================================================

set db_file $::env(CHECK_DB)
set reports $::env(BUILD_DIR)/reports
read_db $db_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set faults {}
set lines  {}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set start_utilization   53.0
set start_tolerance     0.5
set placed_utilization  62.0
set macro_halo          2.0
set pin_channel         10.0
set facing_channel      20.0
set short_row           14.0
set clock_corner        5.0
set slvt_share          $::env(SLVT_MAX_PCT)
set max_layer           $::env(MAX_ROUTING_LAYER)
set supply_layer        M5
set macro_orients       {R0 MY}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# The floorplan stage records the scan netlist's cell area and the hold
# allowance on the block, so the starting figure is recomputed against the
# core that the database holds.
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area  0.0
set vt_count   {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}

set start_cells [odb::dbDoubleProperty_find $block floorplan_cell_area_um2]
set start_hold  [odb::dbDoubleProperty_find $block floorplan_hold_area_um2]
if {$start_cells eq "NULL" || $start_hold eq "NULL"} {
  lappend faults "utilization: the database carries no floorplan record"
} else {
  set start [expr {100 * ([$start_cells getValue] + [$start_hold getValue] + $macro_area) / $core_area}]
  lappend lines [format "starting utilization      %6.1f%%  (target %.1f%% +/- %.1f)" \
    $start $start_utilization $start_tolerance]
  if {abs($start - $start_utilization) > $start_tolerance} {
    lappend faults [format "starting utilization: %.1f%% is not %.1f%%" $start $start_utilization]
  }
}
set placed [expr {100 * ($cell_area + $macro_area) / $core_area}]
lappend lines [format "placed utilization        %6.1f%%  (at most %.1f%%)" $placed $placed_utilization]
if {$placed > $placed_utilization} {
  lappend faults [format "utilization: placed figure %.1f%% is above %.1f%%" $placed $placed_utilization]
}

set cells [tcl::mathop::+ {*}[dict values $vt_count]]
set slvt  [expr {100.0 * [dict get $vt_count SL] / max($cells, 1)}]
lappend lines [format "SLVT share                %6.1f%%  (at most %.1f%%)" $slvt $slvt_share]
if {$slvt > $slvt_share} {
  lappend faults [format "Vt mix: SLVT is %.1f%% of the cells" $slvt]
}

# ----------------------------------------------------------------------------
# Macros: orientation, tracks, channels and keep-outs
# ----------------------------------------------------------------------------
# Every SRAM has its pins on the west edge of its master, so R0 faces them
# west and MY east. Along the pin edge lies a channel of 10 um, or 20 um
# where it faces another macro's pins. Other edges are flush with the core
# or a macro, or leave rows of at least 14 um (plus the halos) for taps.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc pin_side {inst} {
  return [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getOrient] ni $macro_orients} {
    lappend faults "orientation: $name is [$inst getOrient]"
  }
  if {[$box yMin] % round(0.048 * $dbu)} {
    lappend faults "orientation: $name at y [um [$box yMin]] puts its pins off the M4 tracks"
  }

  foreach side {west east} {
    # Nearest obstacle beside this edge: the core edge or a macro that shares rows
    if {$side eq "west"} {
      set gap [um [expr {[$box xMin] - [$core xMin]}]]
    } else {
      set gap [um [expr {[$core xMax] - [$box xMax]}]]
    }
    set facing core
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
        set distance [um [expr {[$box xMin] - [$other_box xMax]}]]
      } elseif {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
        set distance [um [expr {[$other_box xMin] - [$box xMax]}]]
      } else {
        continue
      }
      if {$distance < $gap} {
        set gap $distance
        set facing $other
      }
    }

    if {$side eq [pin_side $inst]} {
      set needed $pin_channel
      if {$facing ne "core" && [pin_side $facing] ne $side} {
        set needed $facing_channel
      }
      if {$gap < $needed - 0.001} {
        lappend faults [format "keep-out: %s has %.2f um before its pins, needs %.0f" $name $gap $needed]
      }
    } elseif {$gap > 0.05 && $gap < $short_row + 2 * $macro_halo} {
      lappend faults [format "keep-out: %s leaves %.2f um on its %s side, rows too short for taps" \
        $name $gap $side]
    }
  }
}

# No cell inside a macro's halo. Global placement is not legal yet, so its
# cells are held to the halos only after detailed placement (CHECK_LEGAL).
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set halo_box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    if {[$box xMax] > [$halo_box xMin] - $halo && [$box xMin] < [$halo_box xMax] + $halo &&
        [$box yMax] > [$halo_box yMin] - $halo && [$box yMin] < [$halo_box yMax] + $halo} {
      lappend faults "keep-out: [$inst getName] lies within $macro_halo um of [$macro getName]"
    }
  }
}
lappend lines "macros                    [llength $macros], orientations and channels checked[expr {$legal ? ", halos kept" : ""}]"

# ----------------------------------------------------------------------------
# Pins: sides and layers
# ----------------------------------------------------------------------------
set table_east 0
set bank_west  [$core xMax]
foreach inst $macros {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set bank_west  [expr {min($bank_west, [[$inst getBBox] xMin])}] }
    default         { set table_east [expr {max($table_east, [[$inst getBBox] xMax])}] }
  }
}

set layer_order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layer_order [$layer getName]
  }
}
set max_index [lsearch $layer_order $max_layer]

set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend boxes $shape
    }
  }
  if {![llength $boxes]} {
    lappend faults "pins: $name has no pin shape"
    continue
  }

  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape $boxes {
      if {[[$shape getTechLayer] getName] ne $supply_layer} {
        lappend faults "layers: supply pin $name on [[$shape getTechLayer] getName]"
      }
    }
    continue
  }

  incr pins
  set shape [lindex $boxes 0]
  set layer [[$shape getTechLayer] getName]
  if {[lsearch $layer_order $layer] > $max_index} {
    lappend faults "layers: $name on $layer, above $max_layer"
  }
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set north [expr {[$shape yMax] >= [$die yMax]}]
  set south [expr {[$shape yMin] <= [$die yMin]}]

  if {$name in {core_clk ring_clk core_rst ring_rst}} {
    set place [expr {$north && [um [expr {[$die xMax] - $x}]] <= $clock_corner}]
    set wanted "north edge within $clock_corner um of the north-east corner"
  } elseif {[string match egr_* $name]} {
    set place [expr {$south && $x < $bank_west}]
    set wanted "south edge west of the banks"
  } else {
    set place [expr {$north && $x > $table_east}]
    set wanted "north edge east of the tables"
  }
  if {!$place} {
    lappend faults [format "pin sides: %s at (%.2f %.2f) is not on the %s" $name [um $x] [um $y] $wanted]
  }
}
lappend lines "signal pins               $pins, sides and layers checked"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
if {$max_layer ne "M5"} {
  lappend faults "layers: the flow routes up to $max_layer, the slice stops at M5"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > $max_index} {
        lappend faults "layers: [$net getName] has a grid shape on [$layer getName]"
        break
      }
    }
  }
}
lappend lines "top routing layer         $max_layer, supply pins on $supply_layer"

# ----------------------------------------------------------------------------
# Listed misses
# ----------------------------------------------------------------------------
# A group of faults that signoff/pending lists as check-floorplan-GROUP is
# reported and does not fail the check. A listed group without a fault fails
# it, so that a stale row is taken out.
set pending_file $::env(ROOT)/signoff/pending
if {![file readable $pending_file]} {
  utl::error FLW 45 "floorplan check cannot run: cannot read $pending_file"
}
set listed {}
set stream [open $pending_file]
foreach row [split [read $stream] \n] {
  if {[regexp {^check-floorplan-(\S+)\s} $row -> group]} {
    lappend listed $group
  }
}
close $stream

set open_faults {}
set failing {}
foreach fault $faults {
  set group [string map {" " -} [lindex [split $fault :] 0]]
  if {$group in $listed} {
    lappend open_faults $fault
  } else {
    lappend failing $fault
  }
}
foreach group $listed {
  set found 0
  foreach fault $open_faults {
    if {[string map {" " -} [lindex [split $fault :] 0]] eq $group} {
      set found 1
    }
  }
  if {!$found} {
    lappend failing "pending: check-floorplan-$group is listed, and no $group fault remains"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set report [open $reports/check_floorplan.txt w]
puts $report "Floorplan targets on [file tail $db_file]\n"
puts $report [join $lines \n]
puts $report "\n[llength $failing] faults"
foreach fault $failing {
  puts $report "  $fault"
}
puts $report "\n[llength $open_faults] listed in signoff/pending"
foreach fault $open_faults {
  puts $report "  $fault"
}
close $report

puts [join $lines \n]
foreach fault $open_faults {
  utl::warn FLW 46 "listed in signoff/pending: $fault"
}
if {[llength $failing]} {
  utl::error FLW 40 "[llength $failing] floorplan faults:\n[join [lrange $failing 0 29] \n]"
}
utl::info FLW 41 "floorplan targets met, [llength $open_faults] listed misses"
