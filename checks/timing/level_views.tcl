# ============================================================================
# level_views.tcl: netlist and placed-wire SPEF of one level
# ============================================================================

set db_file  $::env(LEVEL_DB)
set out_dir  $::env(VIEW_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir  $::env(LIB_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
source $platform/liberty_suppressions.tcl
foreach vt $::env(VT_LIST) {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(SRAM_MASTERS) {
  read_liberty $lib_dir/$macro.lib
}
foreach lib [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : {}}] {
  read_liberty $lib
}

read_db $db_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fill and decaps have no Liberty view and no signal pin.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/netlist.v

# ----------------------------------------------------------------------------
# Wires estimated from placement
# ----------------------------------------------------------------------------
# Until a level is routed and extracted, its nets get the resizer's
# placement estimate. The kit has one RC set, so one file serves both corners.
if {$::env(ESTIMATE) eq "1"} {
  source $platform/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  estimate_parasitics -placement -spef_file $out_dir/estimate.spef
}

set stamp [open $out_dir/source.txt w]
puts $stamp "database   [expr {[info exists ::env(LEVEL_SOURCE)] ? $::env(LEVEL_SOURCE) : [file normalize $db_file]}]"
puts $stamp "design     [$block getName]"
puts $stamp "instances  [llength [$block getInsts]]"
puts $stamp "wires      [expr {$::env(ESTIMATE) eq "1" ? "estimated from placement" : "none"}]"
close $stamp
