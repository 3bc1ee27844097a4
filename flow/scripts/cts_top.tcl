# ============================================================================
# cts_top.tcl: top clock trees and timing repair after them
# ============================================================================

source $::env(SCRIPTS_DIR)/corners.tcl
source $::env(SCRIPTS_DIR)/checks.tcl
source $::env(SCRIPTS_DIR)/clock_top.tcl
source $::env(SCRIPTS_DIR)/report_top.tcl
source $::env(SCRIPTS_DIR)/stage_top.tcl
load_checkpoint $build/5_place.odb
source $::env(SCRIPTS_DIR)/constraints_top.tcl


set block [ord::get_db_block]
set summary $reports/6_1_cts_summary.txt
file delete $summary
# Every clock pin keeps its clock root (port or clock gate) through the
# tree and the clock steps below; checked before the database is written
set placed_roots [register_clock_roots]

# ----------------------------------------------------------------------------
# Slice insertion delay
# ----------------------------------------------------------------------------
# The tree builder takes each slice's insertion delay from the clock tree
# path of its view and balances the slice pins against the registers with
# it. A view written from an unclocked slice carries a path of the bare
# clock net while its arcs start at an ideal clock, so its pins are then
# balanced as plain sinks.
set insertion_ps  [slice_insertion]
set tree_options  {}
if {$insertion_ps eq ""} {
  lappend tree_options -no_insertion_delay
  utl::warn FLW 64 "slice view has no clock tree in its arcs: slice pins balanced without insertion delay"
} else {
  utl::info FLW 65 "slice insertion delay from its view: $insertion_ps ps"
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The tree builder skips a net that already holds one of its buffers, so
# the clock port buffers (BUFx4) stay out of its list. The slices stand at
# least 167 um apart, so a cluster diameter of 50 um gives each slice pin a
# branch of its own: with the default of 311 um up to four slices hung on
# one buffer, and ring_clk reached them between 487 and 865 ps. No
# non-default rule on the trees: repair after the tree stops on them
# (ODB-0445).
set clock_buffers [list BUFx4f_ASAP7_75t_$first_tag BUFx8_ASAP7_75t_$first_tag \
                        BUFx12f_ASAP7_75t_$first_tag]
set t0 [clock seconds]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$first_tag -buf_list $clock_buffers \
  -sink_clustering_enable -macro_clustering_max_diameter 50 -repair_clock_nets -apply_ndr none \
  {*}$tree_options
utl::info FLW 60 "clock trees built in [expr {[clock seconds] - $t0}] s"

detailed_placement -max_displacement $legal_reach
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# the SDC finds once the clocks are propagated.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/constraints_top.tcl
estimate_parasitics -placement
report_corner_slack $summary "after the tree, before repair"
foreach clock {core_clk ring_clk} {
  rehook_late_sinks $clock $summary
}
estimate_parasitics -placement
foreach clock {core_clk ring_clk} {
  buffer_far_clock_sinks $clock $summary
}
estimate_parasitics -placement
report_corner_slack $summary "after the late sinks"
report_slice_balance $summary $insertion_ps
centre_slice_offsets core_clk $insertion_ps
# ring_clk reached the slices 139 ps before to 279 ps after its registers
# (run T5), a spread within twice the limit of 250 ps, so centring it
# brings every slice within the limit. Where no branch reaches the ring
# registers alone the offsets stay as built, with a warning.
if {[catch {centre_slice_offsets ring_clk $insertion_ps} message]} {
  utl::warn FLW 71 "ring_clk offsets not centred: $message"
}
# Early sinks of both clocks delayed to a common latency (run T14's tree
# left the core_clk registers between 760 and 994 ps at SS, and the slices
# between 822 and 961 ps with their insertion delay)
foreach clock {core_clk ring_clk} {
  balance_clock_sinks $clock $insertion_ps $summary
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
repair_corners
detailed_placement -max_displacement $legal_reach
optimize_mirroring
check_checkpoint
check_clock_roots $placed_roots $summary "the tree stage"

write_db $build/6_1_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_corner_slack $summary "after repair"
report_slice_balance $summary $insertion_ps
report_clock_tree $summary
report_stage $summary 6_1_cts
report_cts -out_file $reports/6_1_cts_tree.txt
