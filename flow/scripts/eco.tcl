# ============================================================================
# eco.tcl: timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/corners.tcl
source $::env(SCRIPTS_DIR)/checks.tcl
# The routed database that is repaired (ECO_SOURCE, the detailed route's by
# default) and the stage that the repair writes (ECO_STAGE): the top runs a
# second pass on the first one's database and its sign-off parasitics.
set from_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "6_3_route"}]
set stage  [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "6_4_eco"}]
load_checkpoint $build/$from_stage.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$max_layer \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$max_layer
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$max_layer 0.25
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set summary $reports/${stage}_summary.txt
file delete $summary

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The sign-off run's parasitics of the same routed database where they are
# given (ECO_SPEF_DIR, SS.spef and FF.spef), else the kit's rules. On the
# first routed slice, the kit's rules read hold at -48.6 ps at FF and
# sign-off's at -17.9 ps, so the ECO repairs on sign-off's where it can.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
proc read_routed_parasitics {spef_dir} {
  if {$spef_dir ne ""} {
    foreach {scene kit_corner} {slow SS fast FF} {
      if {![file exists $spef_dir/$kit_corner.spef]} {
        utl::error FLW 114 "no $spef_dir/$kit_corner.spef"
      }
      read_spef -corner $scene $spef_dir/$kit_corner.spef
    }
    utl::info FLW 115 "parasitics from $spef_dir"
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  }
}
read_routed_parasitics $spef_dir
report_corner_slack $summary "routed, before the ECO"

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
set master_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [$inst getLocation]
  dict set master_before [$inst getName] [[$inst getMaster] getName]
}

# The incremental router follows every edit from here on and gives the nets
# whose pins change new guides
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock sinks (top only)
# ----------------------------------------------------------------------------
# The top's trees are balanced on estimated wires in the tree stage. On the
# extracted wires, each sink that still arrives early (a register, or a
# slice clock pin with the slice's insertion delay) gets buffers in front
# of it, as in the tree stage (balance_clock_sinks in clock_top.tcl). The
# new nets carry no wires until they are routed, so their delay reads
# short, never long, and the rounds measure the step from them. The buffers
# go in after the incremental router starts and the pins are recorded:
# ahead of them, the nets they split kept their old wires and guides, and
# the ECO's detailed route on T20 stopped with DRT-0206 on two of them.
if {[info exists ::env(ECO_SLICE_CLOCKS)] && $::env(ECO_SLICE_CLOCKS)} {
  source $::env(SCRIPTS_DIR)/clock_top.tcl
  set ::balance_routed 1
  set insertion [slice_insertion]
  foreach clock {core_clk ring_clk} {
    balance_clock_sinks $clock $insertion $summary 0.9 2
  }
  report_slice_balance $summary $insertion
  # Then the port registers that stand late at either corner
  source $::env(SCRIPTS_DIR)/clock_eco.tcl
  step_back_late_port_registers core_clk $summary
  set spread [port_register_spread [port_register_latencies core_clk]]
  set out [open $summary a]
  foreach scene {slow fast} {
    puts $out [format "after (moved pins unrouted): %s mean %.1f, latest +%.1f, earliest -%.1f" $scene \
      [dict get $spread $scene mean] [dict get $spread $scene late] [dict get $spread $scene early]]
  }
  close $out
}

# ----------------------------------------------------------------------------
# Far register clock pins (slice)
# ----------------------------------------------------------------------------
# A register clock pin hung far from its tree buffer moves to the nearest
# net of the same tree (clock_far.tcl), before the hold repair reads it.
# Like the clock sinks above, the moves follow the start of the incremental
# router and the record of every net's pins, so that both nets are routed
# again.
if {[info exists ::env(ECO_FAR_CLOCK_UM)] && $::env(ECO_FAR_CLOCK_UM) ne "" &&
    $::env(ECO_FAR_CLOCK_UM) > 0} {
  source $::env(SCRIPTS_DIR)/clock_far.tcl
  clock_far::move_far_sinks $summary $::env(ECO_FAR_CLOCK_UM)
  report_corner_slack $summary "after the clock pin moves, moved pins unrouted"
}

# Slew and capacitance first: the first sign-off run found 40 pins over the
# slow corner's 320 ps. Run after the setup repair's resizing, it stopped at
# its first net on S24's routed slice (RSZ-0074: the net's global route
# reached 1 of its 2 pins). On S25's ECO, without a margin, sign-off found
# 12 pins 1 to 3% over the limit (330 ps against 320) on the extracted
# wires that this repair had passed, so it keeps 10% of the limit in hand.
# On the top, the pins that the extracted wires show over their limits are
# repaired by the shape of their nets first (eco_electrical.tcl): T24f's
# sign-off still found 378 slew pins after this repair. Their drivers' nets
# keep the extracted wire to the old loads until they are routed again, so
# the resizer is kept off them while it repairs the rest.
if {[info exists ::env(ECO_EXTRACTED_ELECTRICAL)] && $::env(ECO_EXTRACTED_ELECTRICAL)} {
  source $::env(SCRIPTS_DIR)/eco_electrical.tcl
  set repaired_nets [repair_extracted_electrical $summary $reports/${stage}_extracted_violators.txt]
} else {
  set repaired_nets {}
}
foreach net $repaired_nets {
  $net setDoNotTouch 1
}
repair_design -verbose -slew_margin 10 -cap_margin 10
foreach net $repaired_nets {
  $net setDoNotTouch 0
}

# Setup repair only where setup fails. Each of repair's moves on the routed
# database is followed by a legalization of every cell, so its hold repair
# took 5 minutes for 50 of 1,115 endpoints; hold is mended below instead.
# Repair sizes, swaps threshold voltage and pins only: its rebuffering
# builds trees from the global routes, which on S24's routed slice stopped
# at a net whose guides reached 1 of its 14 pins (RSZ-0074).
# It repairs to a margin: S28's ECO took its own estimate to 0.0 ps, and
# sign-off of the rerouted database then read -44.0 ps at SS.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  repair_timing -setup -verbose -repair_tns 100 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -setup_margin $setup_margin
}

# Hold: delay buffers in front of each pin below the margin, with scan
# free (eco_hold.tcl)
source $::env(SCRIPTS_DIR)/eco_hold.tcl
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 10}]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
insert_hold_buffers $hold_margin BUFx2_ASAP7_75t_$first_tag [get_ports {scan_en scan_mode}]
report_corner_slack $summary "after repair, changed nets unrouted"

# Router violations left by the detailed route: the cells around each are
# given two sites of padding on either side and legalized again, so that
# the router finds room there. On S25's slice, all 15 stood under M5
# supply straps where hold buffers and logic were packed side by side.
set spot_cells {}
set spot_file $reports/${from_stage}_drc.rpt
if {[file exists $spot_file]} {
  set channel [open $spot_file]
  set text [read $channel]
  close $channel
  set reach [expr {int(0.5 * $dbu)}]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set bx0 [expr {int($x0 * $dbu) - $reach}]
    set by0 [expr {int($y0 * $dbu) - $reach}]
    set bx1 [expr {int($x1 * $dbu) + $reach}]
    set by1 [expr {int($y1 * $dbu) + $reach}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      if {[$box xMax] >= $bx0 && [$box xMin] <= $bx1 && [$box yMax] >= $by0 && [$box yMin] <= $by1} {
        dict set spot_cells [$inst getName] $inst
      }
    }
  }
}

# Cells whose pins had no access point in an earlier route of this ECO
# (DRT-1231, which stops the router) are padded the same way.
if {[info exists ::env(ECO_PAD_INSTANCES)]} {
  foreach name [regexp -all -inline {\S+} $::env(ECO_PAD_INSTANCES)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 120 "ECO_PAD_INSTANCES: no instance $name"
    }
    dict set spot_cells $name $inst
  }
}
foreach inst [dict values $spot_cells] {
  dpl::set_padding_inst $inst 2 2
}
utl::info FLW 119 "[dict size $spot_cells] cells around the detailed route's violations padded"

# Unchanged cells stay where they are while new and resized ones are
# legalized. A resized cell keeps its name, so its master tells it apart:
# locked with the rest, S24's upsized buffers were left overlapping their
# neighbours (DPL-0033 after the detailed route).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $master_before $name] eq [[$inst getMaster] getName] && ![dict exists $spot_cells $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Changed nets
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend changed $net
  }
}
utl::info FLW 110 "[llength $changed] nets changed by the ECO"
global_route -end_incremental -congestion_report_file $reports/${stage}_markers.rpt

# ECO_REROUTE = changed routes only the changed nets and those of moved
# cells again; all routes every signal wire again from the guides. With
# 3,551 delay buffers, routing the changed nets around the old wires began
# with 876,800 violations, and routing all did not converge in 7
# iterations. The fixes on sign-off's parasitics are far fewer. On S24's
# slice, 685 hold buffers and 2,364 changed nets routed around the old wires
# stopped in the third iteration on a pin of an untouched flop without an
# access point (DRT-1231), so the slice reroutes all.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "changed"}]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend moved $net
      }
    }
  }
}
# An untouched cell beside a new or moved one can lose its pins' access
# points to the new cell's shapes (DRT-1231 on S24's slice), so the nets of
# every cell within ECO_NEIGHBOUR_UM of a new or moved cell are routed again
# too.
set neighbour_um [expr {[info exists ::env(ECO_NEIGHBOUR_UM)] ? $::env(ECO_NEIGHBOUR_UM) : 1.0}]
set neighbour_nets {}
if {$reroute ne "all"} {
  set reach [expr {int($neighbour_um * $dbu)}]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne [$inst getLocation]
        || [dict get $master_before $name] ne [[$inst getMaster] getName]} {
      lappend touched [$inst getBBox]
    }
  }
  # Cells binned by row band, so that each touched cell looks at its own
  # band and the two beside it
  set band [expr {max($reach, 1) * 4}]
  set bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend bins [expr {[$box yMin] / $band}] $inst
  }
  set near {}
  foreach box $touched {
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set b [expr {$y0 / $band - 1}]} {$b <= $y1 / $band + 1} {incr b} {
      if {![dict exists $bins $b]} {
        continue
      }
      foreach inst [dict get $bins $b] {
        set other [$inst getBBox]
        if {[$other xMax] >= $x0 && [$other xMin] <= $x1 && [$other yMax] >= $y0 && [$other yMin] <= $y1} {
          dict set near [$inst getName] $inst
        }
      }
    }
  }
  dict for {name inst} $near {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend neighbour_nets $net
      }
    }
  }
  utl::info FLW 118 "[dict size $near] cells within $neighbour_um um of [llength $touched] new, moved or resized cells"
}
set destroyed 0
set reroute_nets [expr {$reroute eq "all" ? [$block getNets] : [concat $changed $moved $neighbour_nets]}]
foreach net $reroute_nets {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 116 "wires of $destroyed nets destroyed ($reroute)"

set route_limit {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set route_limit [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
set t0 [clock seconds]
detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_limit
utl::info FLW 111 "detailed route of the ECO in [expr {[clock seconds] - $t0}] s"

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------
check_placement -verbose
global_connect
check_macros
check_supplies
check_unconstrained

write_db $build/$stage.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set markers [open $reports/${stage}_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $markers]]
close $markers
set out [open $summary a]
puts $out "== ECO detailed route: $violations violations"
close $out

if {$spef_dir ne ""} {
  define_process_corner -ext_model_index 0 X
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corner_slack $summary "after the ECO, extracted with the kit's rules"
report_clock_tree $summary

set timing $reports/${stage}_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {net slew cap fanout input_pin} -digits 1 > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
  > $reports/${stage}_electrical.txt
