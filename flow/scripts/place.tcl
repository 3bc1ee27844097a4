# ============================================================================
# place.tcl: electrical repair, detailed placement and placed timing
# ============================================================================

source $::env(SCRIPTS_DIR)/platform.tcl
source $::env(SCRIPTS_DIR)/checks.tcl
load_checkpoint $build/5_1_gpl.odb
read_constraints $::env(SDC_FILE)

# Scan chains are stitched by location before the cells are legalized
source $::env(SCRIPTS_DIR)/scan_stitch.tcl

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$max_layer \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$max_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# scan_en reaches every scan flop, so its net is repaired with the func-mode
# hold lifted, as in global placement
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
repair_design -verbose
set_case_analysis 0 $scan_ports

# Setup repair before the tree works on the worst paths and a fifth of the
# failing endpoints, which bounds its run time.
if {[info exists ::env(PLACE_REPAIR_TIMING)] && $::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -verbose -repair_tns 20
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_macros
check_supplies
check_unconstrained

write_db $build/5_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set timing $reports/5_place_timing.txt
report_worst_slack -max -digits 1 > $timing
report_tns -digits 1 >> $timing
report_worst_slack -min -digits 1 >> $timing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  -digits 1 > $reports/5_place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/5_place_electrical.txt

tee -quiet -file $reports/5_place_area.txt {report_design_area}
tee -quiet -append -file $reports/5_place_area.txt {report_cell_usage}

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set macros [open $reports/5_place_macros.txt w]
puts $macros [format "%-34s %-18s %-6s %10s %10s %10s %10s" instance master orient x0 y0 x1 y1]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $macros [format "%-34s %-18s %-6s %10.3f %10.3f %10.3f %10.3f" [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $macros
