# ============================================================================
# stage_top.tcl: repair and legalization steps of the top stages
# ============================================================================

# Repair buffers over a slice can land 75 um from the nearest row, beyond
# the legalizer's default reach.
set ::legal_reach {160 160}

# Electrical, setup and hold repair at both corners. Hold is repaired with
# scan free, so that shift paths are repaired too.
proc repair_corners {} {
  repair_design -verbose
  repair_timing -setup -verbose -repair_tns 20

  # The chains cross between clock-gate branches, so most scan inputs need
  # hold delay. The kit's delay cells serve there, although the general
  # don't-use list bars them with the other small cells: with plain buffers
  # the repair ran out of its 20% buffer allowance at 7,955.
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 10}]
  set scan_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $scan_ports
  repair_timing -hold -verbose -hold_margin $margin
  set_case_analysis 0 $scan_ports
  set_dont_use $delay_cells
}

# Legal cells, supplies, macros and constraints before a checkpoint
proc check_checkpoint {} {
  check_placement -verbose
  global_connect
  check_macros
  check_supplies
  check_unconstrained
}
