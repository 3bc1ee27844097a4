# ============================================================================
# stitch_gpl.tcl: scan chains on the globally placed slice
# ============================================================================

source $::env(SCRIPTS_DIR)/platform.tcl
load_checkpoint $::env(SOURCE_DB)

source $::env(SCRIPTS_DIR)/scan_stitch.tcl

write_db $build/5_1_chains.odb
