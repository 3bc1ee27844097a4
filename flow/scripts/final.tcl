# ============================================================================
# final.tcl: filler cells and the final database, DEF and netlist
# ============================================================================

source $::env(SCRIPTS_DIR)/platform.tcl
source $::env(SCRIPTS_DIR)/checks.tcl
load_checkpoint $build/$::env(FINAL_SOURCE).odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers of every Vt, since the filler must match its neighbours'
# implant. Decap cells added after routing can break spacing to the signal
# wires on M1.
set fill_cells {}
foreach vt $::env(VT_LIST) {
  set tag [dict get $vt_tags $vt]
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v
