# ============================================================================
# eco.tcl: timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/corners.tcl
source $::env(SCRIPTS_DIR)/checks.tcl
load_checkpoint $build/6_3_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$max_layer \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$max_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$max_layer 0.25
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set summary $reports/6_4_eco_summary.txt
file delete $summary

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corner_slack $summary "routed, extracted, before the ECO"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells and their pins before the edits, so that only nets whose pins were
# added, removed or moved are routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [$inst getLocation]
}

global_route -start_incremental

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
repair_design -verbose
repair_timing -setup -verbose -setup_margin $setup_margin -repair_tns 100

# Hold is repaired with scan free, so that shift paths are repaired too.
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 10}]
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
repair_timing -hold -verbose -hold_margin $hold_margin
set_case_analysis 0 $scan_ports

# Unchanged cells stay where they are while new and resized ones are
# legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
utl::info FLW 110 "$rerouted nets changed by the ECO are routed again"

global_route -end_incremental -congestion_report_file $reports/6_4_eco_markers.rpt

set t0 [clock seconds]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $max_layer \
  -output_drc $reports/6_4_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
utl::info FLW 111 "detailed route of the ECO in [expr {[clock seconds] - $t0}] s"

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
check_placement -verbose
global_connect
check_macros
check_supplies
check_unconstrained

write_db $build/6_4_eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set markers [open $reports/6_4_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $markers]]
close $markers
set out [open $summary a]
puts $out "== ECO detailed route: $violations violations"
close $out

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corner_slack $summary "after the ECO, extracted"
report_clock_tree $summary

set timing $reports/6_4_eco_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {net slew cap fanout input_pin} -digits 1 > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/6_4_eco_electrical.txt
