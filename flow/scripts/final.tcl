# ============================================================================
# final.tcl: filler cells and the final database, DEF and netlist
# ============================================================================

source $::env(SCRIPTS_DIR)/platform.tcl
source $::env(SCRIPTS_DIR)/checks.tcl
load_checkpoint $build/6_4_eco.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells added after routing can break spacing to
# the signal wires on M1.
set fill_cells [list FILLER_ASAP7_75t_$first_tag FILLERxp5_ASAP7_75t_$first_tag]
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
