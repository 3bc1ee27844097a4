# ============================================================================
# place_top.tcl: port buffers, placement and repair of the top
# ============================================================================

source $::env(SCRIPTS_DIR)/platform.tcl
source $::env(SCRIPTS_DIR)/checks.tcl
source $::env(SCRIPTS_DIR)/report_top.tcl
load_checkpoint $build/4_pdn.odb
source $::env(SCRIPTS_DIR)/constraints_top.tcl

# The flow times scan_en and scan_mode as ordinary inputs, so that repair
# buffers their nets (scan_en reaches every scan flop). Sign-off holds them
# by case analysis in each mode.
unset_case_analysis [get_ports {scan_mode scan_en}]
set_input_delay -clock core_clk 0 [get_ports {scan_mode scan_en}]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Buffer on a port's net, when the port reaches any logic
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

# ABC's buffer trees were built without placement, so they go, and the
# resizer buffers again from the placed cells.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$first_tag

# buffer_ports leaves out the clocks and the inputs held by case analysis,
# so those get theirs one by one.
foreach port {core_clk ring_clk scan_en scan_mode core_rst_n ring_rst_n} {
  set bterm [$block findBTerm $port]
  if {[port_buffer $bterm] eq ""} {
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_$first_tag \
      -buffer_name ${port}_buffer
  }
}

repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_$first_tag/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_$first_tag/H]
global_connect
check_unconstrained

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Routability mode is left off: its estimate counts M1 to M5 over the slices
# as blocked and inflates the spine for wires that go over them on M6 and M7.
source $::env(SCRIPTS_DIR)/place_stages.tcl
global_placement -density $::env(PLACE_DENSITY) -timing_driven
foreach inst $stage_cells {
  $inst setPlacementStatus PLACED
}

write_db $build/5_1_gpl.odb

# The top's own flops go on chains 96 to 103 by location. The slices' chains
# pass through on scan ports 0 to 95 with their port buffers only.
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

# Each port buffer goes into the rows right inside its pin, and detailed
# placement then finds it a legal site there.
set die [$block getDieArea]
set margin [expr {round(1.2 * $dbu)}]
set moved 0
foreach bterm [$block getBTerms] {
  set inst [port_buffer $bterm]
  if {$inst eq ""} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  if {[[[lindex [$pin getBoxes] 0] getTechLayer] getDirection] eq "HORIZONTAL"} {
    # West edge, or the notch's west edge with the die to the left
    set x [expr {[$box xMin] <= [$die xMin] ? $margin : [$box xMin] - $margin - $width}]
    set y [expr {$y - $height / 2}]
  } else {
    # South edge, or the notch's south edge with the die below
    set y [expr {[$box yMin] <= [$die yMin] ? $margin : [$box yMin] - $margin - $height}]
    set x [expr {$x - $width / 2}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 40 "$moved port buffers moved next to their pins"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Repair buffers on wires over a slice can land 75 um from the nearest row,
# beyond the legalizer's default reach.
set reach {160 160}

# The second pass of repair_design mends the wires that legalization
# stretched when it moved buffers off the slices.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $reach
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $reach
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement -max_displacement $reach
optimize_mirroring
check_placement -verbose
global_connect

check_macros
check_supplies
check_unconstrained
check_slice_scan_ports
write_db $build/5_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set summary $reports/5_place_summary.txt
file delete $summary
tee -quiet -append -file $summary {report_worst_slack -max -digits 1}
tee -quiet -append -file $summary {report_tns -digits 1}
tee -quiet -append -file $summary {report_worst_slack -min -digits 1}
report_stage $summary 5_place
