# ============================================================================
# floorplan_slice.tcl: slice outline, macros, pins and taps
# ============================================================================

source $::env(SCRIPTS_DIR)/platform.tcl
source $::env(SCRIPTS_DIR)/checks.tcl
load_checkpoint $build/2_scan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the scan netlist, an allowance for hold buffers and the
# macros at the starting utilization. The hold allowance is five buffers on
# every SRAM input (the macros need about 50 ps of hold at every corner) and
# one buffer for every three flops.
set utilization 0.53
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_$first_tag]
set hold_buffer_area [expr {[microns [$hold_buffer getWidth]] * [microns [$hold_buffer getHeight]]}]

set cell_area    0.0
set macro_area   0.0
set flops        0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
        incr macro_inputs
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* [$master getName]]} {
      incr flops
    }
  }
}
set hold_buffers [expr {5 * $macro_inputs + $flops / 3}]
set hold_area    [expr {$hold_buffers * $hold_buffer_area}]
set core_area    [expr {($cell_area + $hold_area + $macro_area) / $utilization}]

# Square core, inside a margin of two rows that keeps the edge rails and
# their vias inside the die
set margin     0.540
set site_width 0.054
set height [expr {0.54 * round(sqrt($core_area) / 0.54)}]
set width  [expr {$site_width * ceil($core_area / $height / $site_width)}]

# A fixed core keeps the outline that the top is built around when the
# netlist grows after the outline was frozen; the netlist then starts above
# the target utilization.
if {[info exists ::env(SLICE_CORE_UM)] && $::env(SLICE_CORE_UM) ne ""} {
  lassign $::env(SLICE_CORE_UM) width height
}
set core_west  $margin
set core_south $margin
set core_east  [expr {$margin + $width}]
set core_north [expr {$margin + $height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  "0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]" \
  -core_area "$core_west $core_south $core_east $core_north"
source $platform/openRoad/make_tracks.tcl

# SRAM pins are M4 stubs at multiples of the M4 pitch from the macro's
# origin, so macros sit on that pitch to put every pin on a track.
proc on_m4_pitch {y direction} {
  set steps [expr {$y / 0.048}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {0.048 * $steps}]]
}

# The placed design is later held to this record
odb::dbDoubleProperty_create $block floorplan_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block floorplan_hold_area_um2 $hold_area

set outline [open $reports/outline.txt w]
puts $outline [format "%-26s %10.1f um2" "standard cells (scan)" $cell_area]
puts $outline [format "%-26s %10.1f um2 (%d buffers: %d SRAM inputs x 5, %d flops / 3)" \
  "hold allowance" $hold_area $hold_buffers $macro_inputs $flops]
puts $outline [format "%-26s %10.1f um2" "macros" $macro_area]
puts $outline [format "%-26s %10.1f um2 at %.0f%%" "core needed" $core_area [expr {100 * $utilization}]]
puts $outline [format "%-26s %10.3f x %.3f um = %.1f um2" "core" $width $height [expr {$width * $height}]]
puts $outline [format "%-26s %10.3f x %.3f um" "die" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
puts $outline [format "%-26s %10.1f%%" "starting utilization" \
  [expr {100 * ($cell_area + $hold_area + $macro_area) / ($width * $height)}]]
close $outline

# ----------------------------------------------------------------------------
# Completion buffer banks
# ----------------------------------------------------------------------------
# Four banks stand in a row over a 20 um corridor along the south edge, as
# two back-to-back pairs, flush with each other. Bank 0 faces its pins (M4,
# on one long edge) west into the logic, banks 1 and 2 face a shared 20 um
# channel and bank 3 a 10 um channel on the east edge. The read data pins
# fill the south 37 um of each pin edge, so the channels open into the
# corridor, which carries that data west to the egress corner: no
# horizontal layer of the slice crosses a macro. With the banks flush with
# the south edge that data was routed over them (4,851 global-route
# overflows), and with a 10 um channel per bank the placer filled the
# channels and the router crossed the banks.
set bank_corridor 20.0
set pair_channel  20.0
set edge_channel  10.0
set banks [instances_of fakeram_256x128]
if {[llength $banks] != 4} {
  utl::error FLW 30 "expected 4 completion buffer banks, found [llength $banks]"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]

set x [expr {$core_east - $edge_channel - $pair_channel - 4 * $bank_width}]
set y [on_m4_pitch [expr {$core_south + $bank_corridor}] up]
foreach bank $banks orientation {R0 MY R0 MY} gap [list 0 $pair_channel 0 0] {
  place_macro -macro_name [$bank getName] -location "$x $y" -orientation $orientation -exact
  set x [expr {$x + $bank_width + $gap}]
}

# ----------------------------------------------------------------------------
# Link and stream tables
# ----------------------------------------------------------------------------
# Both tables stand in the north-west corner, flush with the west edge, the
# stream table on the north edge and the link table under it, pins facing
# east into the link pipeline and the ready tracker in the north band. A
# table standing clear of the west edge would close the gap over the banks
# through which the west strip reaches the rest of the slice.
set stream_table [lindex [instances_of fakeram7_128x64] 0]
set link_table   [lindex [instances_of fakeram7_256x32] 0]
set stream_height [microns [[$stream_table getMaster] getHeight]]
set link_height   [microns [[$link_table getMaster] getHeight]]

set stream_south [on_m4_pitch [expr {$core_north - $stream_height}] down]
place_macro -macro_name [$stream_table getName] -orientation MY -exact \
  -location "$core_west $stream_south"
place_macro -macro_name [$link_table getName] -orientation MY -exact \
  -location "$core_west [on_m4_pitch [expr {$stream_south - $link_height}] down]"

foreach inst [concat $banks $stream_table $link_table] {
  $inst setPlacementStatus FIRM
}
check_macros

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source $::env(PIN_CONSTRAINTS)
place_pins -hor_layers M4 -ver_layers M3 -corner_avoidance 0 -min_distance 2 \
  -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows stop 2 um short of every macro. Each macro is flush with an edge or
# another macro, or faces a pin channel of 10 um or more, so no row is short
# enough to lose its taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$first_tag \
  -endcap_master TAPCELL_ASAP7_75t_$first_tag -halo_width_x 2 -halo_width_y 2

write_db $build/3_floorplan.odb
