# ============================================================================
# abstract.tcl: slice abstract LEF and one corner's Liberty
# ============================================================================
# One corner per session: with several corners loaded, every view would get
# the slow corner's clock-to-output.

source $::env(SCRIPTS_DIR)/platform.tcl
load_checkpoint $::env(ABSTRACT_DB)

# A slice after the tree is timed on its built tree, a routed one on
# extracted wires too
set routed [expr {[info exists ::env(ABSTRACT_ROUTED)] && $::env(ABSTRACT_ROUTED)}]
set tree [expr {$routed || ([info exists ::env(ABSTRACT_TREE)] && $::env(ABSTRACT_TREE))}]
set ::clock_tree_built $tree
read_constraints $::env(SDC_FILE)

# The top derates the slice's cell itself
unset_timing_derate

if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if {$tree} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
