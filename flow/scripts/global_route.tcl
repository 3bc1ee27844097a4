# ============================================================================
# global_route.tcl: global route and timing repair on its parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/corners.tcl
source $::env(SCRIPTS_DIR)/checks.tcl
load_checkpoint $build/6_1_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$max_layer \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$max_layer
set adjustment [expr {[info exists ::env(GRT_ADJUSTMENT)] ? $::env(GRT_ADJUSTMENT) : 0.25}]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$max_layer $adjustment
set_wire_rc -clock -layer M5

# GRT_ALLOW_CONGESTION = 1 keeps a route with a few overflowing cells for
# the detailed router, which has the real tracks.
set allow_congestion [expr {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)}]

set summary $reports/6_2_grt_summary.txt
file delete $summary

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Long nets are assigned to layers by their resistance, which keeps them off
# M2 and M3 where the tracks allow. Without it the slice read -134 ps of
# setup and -140 ps of hold before repair, against -14 and -16 with it.
set t0 [clock seconds]
tee -file $reports/6_2_grt_congestion.txt [list global_route -congestion_iterations 50 -verbose \
  -resistance_aware -congestion_report_file $reports/6_2_grt_markers.rpt \
  {*}[expr {$allow_congestion ? "-allow_congestion" : ""}]]
utl::info FLW 70 "global route in [expr {[clock seconds] - $t0}] s"

# Repair is left to the ECO stage on the routed database: after a
# resistance-aware route, the incremental routing of repair's first new
# buffer stops in the maze router (GRT-0183, heap underflow).

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
check_placement -verbose
global_connect
check_macros
check_supplies
check_unconstrained

write_db $build/6_2_grt.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corner_slack $summary "global route"
report_clock_tree $summary

set timing $reports/6_2_grt_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {net slew cap fanout input_pin} -digits 1 > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end \
  -digits 1 > $reports/6_2_grt_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/6_2_grt_electrical.txt
report_wire_length -global_route -summary > $reports/6_2_grt_wire_length.txt
tee -quiet -file $reports/6_2_grt_area.txt {report_design_area}
tee -quiet -append -file $reports/6_2_grt_area.txt {report_cell_usage}
