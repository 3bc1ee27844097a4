# ============================================================================
# cts.tcl: clock trees and timing repair after them
# ============================================================================

source $::env(SCRIPTS_DIR)/corners.tcl
source $::env(SCRIPTS_DIR)/checks.tcl
load_checkpoint $build/5_place.odb
read_constraints $::env(SDC_FILE)

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$max_layer \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$max_layer

# The kit estimates clock wires at 51 ohm/um, while the trees are routed on
# M4 and M5 at about 20.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set summary $reports/6_1_cts_summary.txt
file delete $summary

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder gives macros a branch of their own, which clocks them well
# ahead of the registers and costs hold buffers on every SRAM input. Their
# clock pins leave the net for the build and join the register tree after.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# A gate drives a branch of up to 520 registers, and the wrappers' ICGx1 took
# 170 to 230 ps from a leaf of the gate tree, so every gate is upsized.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_$first_tag]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The gates form a tree of their own. With the default cluster diameter
# (the whole slice) one leaf drove six gates through 100 fF at 150 ps of
# slew, so its clusters are kept to 30 um. No non-default rule on the trees:
# repair after the tree stops on them (ODB-0445).
set clock_buffers [list BUFx4_ASAP7_75t_$first_tag BUFx8_ASAP7_75t_$first_tag \
                        BUFx12f_ASAP7_75t_$first_tag]
set t0 [clock seconds]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$first_tag -buf_list $clock_buffers \
  -sink_clustering_enable -macro_clustering_max_diameter 30 -repair_clock_nets -apply_ndr none
utl::info FLW 60 "clock trees built in [expr {[clock seconds] - $t0}] s"

# Leaf buffers go to the middle of their registers. On the bypass register's
# gated branch, whose registers lie in two groups 40 um apart, the tree
# builder left leaf buffers beside the gate, and 16 registers saw 146 ps of
# clock slew at global route (S22). The wire to the leaf is then driven by
# the level above, which has a single load there.
set leaf_moves 0
foreach net [$block getNets] {
  if {![string match "clknet_*leaf*" [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {$sinks == 0} {
    continue
  }
  set buffer [$driver getInst]
  set box [$buffer getBBox]
  set centre_x [expr {$sum_x / $sinks}]
  set centre_y [expr {$sum_y / $sinks}]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) + \
                      abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
  if {$distance > 10 * [$block getDbUnitsPerMicron]} {
    $buffer setLocation [expr {int($centre_x - [$box getDX] / 2)}] [expr {int($centre_y - [$box getDY] / 2)}]
    $buffer setPlacementStatus PLACED
    incr leaf_moves
  }
}
utl::info FLW 72 "$leaf_moves leaf buffers moved to the middle of their registers"

# Each SRAM gets a leaf buffer of its own next to its clock pin, driven from
# the register tree at level sram_levels above the nearest leaf buffer
# (level 1 is the net that feeds that leaf buffer, as in runs up to S27).
# The SRAMs' 50 ps hold time at every corner, with their clock at leaf
# depth arriving 20 ps after the registers' mean (S26, global route), took
# 1,220 of S26's 5,135 hold buffers, packed beside the banks' pins where
# S26's detailed route left most of its violations. At level 3 the SRAMs
# are clocked about one buffer stage before the registers: the write paths
# give up that much setup and lose their hold buffers, and the read paths
# gain it.
set sram_levels 3
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$first_tag]
set leaf_width  [$leaf_master getWidth]
set index 0
foreach {pin root} $sram_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance inf
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_${root}_regs" [$net getName]]} {
      continue
    }
    set box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + \
                        abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest [[$net getFirstOutput] getInst]
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 61 "no register leaf of $root for [[$pin getInst] getName]"
  }
  # Up the tree: each step takes the buffer that drives the present one's
  # input, as long as that is a buffer of the register tree
  for {set level 1} {$level < $sram_levels} {incr level} {
    set driver [[[$nearest findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match "clkbuf_*_${root}_regs" [[$driver getInst] getName]]} {
      utl::error FLW 63 "the register tree of $root has no buffer $level levels above [$nearest getName]"
    }
    set nearest [$driver getInst]
  }

  set macro_box [[$pin getInst] getBBox]
  set gap [expr {3 * [$block getDbUnitsPerMicron]}]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMax] + $gap}]
  } else {
    set buffer_x [expr {[$macro_box xMin] - $gap - $leaf_width}]
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_${index}_$root]
  set net [odb::dbNet_create $block clknet_sram_${index}_$root]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 62 "[[$pin getInst] getName] clocked beside [$nearest getName]"
  incr index
}
global_connect

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# the SDC finds once the clocks are propagated.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
report_corner_slack $summary "after the tree, before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -verbose
repair_timing -setup -verbose -repair_tns 20

# Hold is repaired with scan free, so that shift paths are repaired too.
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 10}]
set scan_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_ports
repair_timing -hold -verbose -hold_margin $hold_margin
set_case_analysis 0 $scan_ports

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

check_macros
check_supplies
check_unconstrained

write_db $build/6_1_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_corner_slack $summary "after repair"
report_clock_tree $summary

set timing $reports/6_1_cts_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/6_1_cts_electrical.txt
tee -quiet -file $reports/6_1_cts_area.txt {report_design_area}
tee -quiet -append -file $reports/6_1_cts_area.txt {report_cell_usage}
report_cts -out_file $reports/6_1_cts_tree.txt
