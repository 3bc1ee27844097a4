# ============================================================================
# detail_route.tcl: detailed route, antenna and routed timing
# ============================================================================

source $::env(SCRIPTS_DIR)/corners.tcl
source $::env(SCRIPTS_DIR)/checks.tcl
load_checkpoint $build/6_2_grt.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$max_layer \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$max_layer

set summary $reports/6_3_route_summary.txt
file delete $summary

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The guides of the global route are kept in the database.
# ROUTE_END_ITER bounds the router's iterations where it is set. On the
# slice of run S23 the count fell to 535 in 14 iterations and then stood,
# with each further iteration taking 7 to 11 minutes on one core.
set route_limit {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set route_limit [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
set t0 [clock seconds]
detailed_route -output_drc $reports/6_3_route_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_limit
utl::info FLW 80 "detailed route in [expr {[clock seconds] - $t0}] s"

# The kit's LEF has no antenna rules, so this check can only report that.
check_antennas -report_file $reports/6_3_route_antenna.txt

write_db $build/6_3_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set markers [open $reports/6_3_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $markers]]
close $markers
set out [open $summary a]
puts $out "== detailed route: $violations violations"
close $out

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corner_slack $summary "detailed route, extracted"
report_clock_tree $summary

set timing $reports/6_3_route_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {net slew cap fanout input_pin} -digits 1 > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/6_3_route_electrical.txt
report_wire_length -detailed_route -summary > $reports/6_3_route_wire_length.txt
