# ============================================================================
# final_report_top.tcl: extracted timing and figures of the final top
# ============================================================================

source $::env(SCRIPTS_DIR)/corners.tcl
source $::env(SCRIPTS_DIR)/checks.tcl
source $::env(SCRIPTS_DIR)/clock_top.tcl
source $::env(SCRIPTS_DIR)/report_top.tcl
load_checkpoint $build/6_final.odb
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/constraints_top.tcl

set summary $reports/6_final_summary.txt
file delete $summary
check_slice_scan_ports

# ----------------------------------------------------------------------------
# Routing figures
# ----------------------------------------------------------------------------
# Violations left by the last detailed route, that of the stage that was
# filled (FINAL_SOURCE: 6_3_route or 6_4_eco)
set source_stage [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "6_4_eco"}]
set channel [open $build/logs/$source_stage.log]
set counts [regexp -all -inline {Number of violations = (\d+)} [read $channel]]
close $channel
if {![llength $counts]} {
  utl::error FLW 85 "$source_stage.log holds no count of routing violations"
}
tee -variable antenna_log [list check_antennas -report_file $reports/6_final_antenna.txt]
set out [open $summary a]
puts $out [format "== %-24s %d" "routing violations" [lindex $counts end]]
foreach kind {net pin} {
  if {![regexp "Found (\\d+) $kind violations" $antenna_log -> count]} {
    utl::error FLW 86 "check_antennas gave no count of $kind violations"
  }
  puts $out [format "== %-24s %d" "antenna $kind violations" $count]
}
close $out

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, used at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corner_slack $summary "final, extracted"
report_slice_balance $summary [slice_insertion]
report_clock_tree $summary
report_stage $summary 6_final
