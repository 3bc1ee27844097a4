# ============================================================================
# global_route_top.tcl: top global route and its figures
# ============================================================================

source $::env(SCRIPTS_DIR)/corners.tcl
source $::env(SCRIPTS_DIR)/checks.tcl
source $::env(SCRIPTS_DIR)/clock_top.tcl
source $::env(SCRIPTS_DIR)/report_top.tcl
source $::env(SCRIPTS_DIR)/stage_top.tcl
load_checkpoint $build/6_1_cts.odb
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/constraints_top.tcl
set_wire_rc -clock -layer M5
source $::env(SCRIPTS_DIR)/layers_top.tcl

set summary $reports/6_2_grt_summary.txt
file delete $summary

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Long nets go to the upper layers by their resistance. Repair waits for
# the routed database (the ECO stage that the slice shares): after such a
# route, incremental routing of repair's new cells stops in the maze router
# (GRT-0183, heap underflow).
# Each congestion iteration over the whole top takes about three minutes, and
# 50 of them (8,333 s) left 83 overflowing cells: the count comes from make.
set t0 [clock seconds]
tee -file $reports/6_2_grt_congestion.txt [list global_route -congestion_iterations $::env(GRT_ITERATIONS) -verbose \
  -resistance_aware -congestion_report_file $reports/6_2_grt_markers.rpt \
  {*}[expr {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]]
utl::info FLW 70 "global route in [expr {[clock seconds] - $t0}] s"

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
check_checkpoint

write_db $build/6_2_grt.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corner_slack $summary "global route"
report_slice_balance $summary [slice_insertion]
report_clock_tree $summary
report_stage $summary 6_2_grt
report_wire_length -global_route -summary > $reports/6_2_grt_wire_length.txt
