# ============================================================================
# pins_slice.tcl: slice pin regions by interface
# ============================================================================
# The inbound side faces the spine on the north edge, the egress side the
# consumer on the south edge. Positions within a region are left to the pin
# placer, which follows the placed cells.

set pin_block [ord::get_db_block]
set pin_dbu   [$pin_block getDbUnitsPerMicron]
set pin_width [expr {[[$pin_block getDieArea] xMax] / double($pin_dbu)}]

# West edge of the completion buffer banks, east edge of the tables, and
# the write-data pin face of each bank (west in R0, east in MY)
set pin_bank_west  $pin_width
set pin_table_east 0.0
set pin_faces      {}
foreach inst [$pin_block getInsts] {
  set pin_box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      set pin_bank_west [expr {min($pin_bank_west, [$pin_box xMin] / double($pin_dbu))}]
      regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> pin_chunk
      if {[$inst getOrient] eq "R0"} {
        dict set pin_faces $pin_chunk [expr {[$pin_box xMin] / double($pin_dbu) - 4.5}]
      } else {
        dict set pin_faces $pin_chunk [expr {[$pin_box xMax] / double($pin_dbu) + 4.5}]
      }
    }
    fakeram7_128x64 -
    fakeram7_256x32 {
      set pin_table_east [expr {max($pin_table_east, [$pin_box xMax] / double($pin_dbu))}]
    }
  }
}
if {[dict size $pin_faces] != 4} {
  utl::error FLW 87 "pins_slice: expected 4 completion buffer banks"
}

# Clocks and resets in the north-east corner
set clock_west [expr {$pin_width - 4.0}]
set_io_pin_constraint -region top:$clock_west-[expr {$pin_width - 0.5}] \
  -pin_names {core_clk ring_clk core_rst ring_rst}

# Completion data by chunk: chunk k's 128 pins stand above the column of its
# registers beside bank k's write-data pins (chunk_columns.tcl), 14.4 um
# wide, split halfway where two columns share a channel and kept clear of
# the clocks. Bank 0's face lies in the west third, which the inbound side
# must leave to the tables, so chunk 0 starts at that third's edge.
set pin_span 14.4
set pin_inbound_west [expr {$pin_width / 3 + 0.2}]
set pin_chunk_edges {}
for {set k 0} {$k < 4} {incr k} {
  set centre [dict get $pin_faces $k]
  set west [expr {max($centre - $pin_span / 2, $pin_inbound_west)}]
  set east [expr {$west + $pin_span}]
  if {$east > $clock_west - 0.5} {
    set east [expr {$clock_west - 0.5}]
    set west [expr {$east - $pin_span}]
  }
  dict set pin_chunk_edges $k [list $west $east]
}
for {set k 1} {$k < 4} {incr k} {
  lassign [dict get $pin_chunk_edges [expr {$k - 1}]] west_a east_a
  lassign [dict get $pin_chunk_edges $k] west_b east_b
  if {$east_a > $west_b - 0.2} {
    set middle [expr {($east_a + $west_b) / 2}]
    dict set pin_chunk_edges [expr {$k - 1}] [list [expr {$middle - 0.1 - $pin_span}] [expr {$middle - 0.1}]]
    dict set pin_chunk_edges $k [list [expr {$middle + 0.1}] [expr {$middle + 0.1 + $pin_span}]]
  }
}
dict for {k edges} $pin_chunk_edges {
  if {[lindex $edges 0] < $pin_inbound_west} {
    utl::error FLW 133 "pins_slice: chunk $k's pins start at [lindex $edges 0] um, west of the inbound side's [format %.2f $pin_inbound_west] um"
  }
  set names {}
  for {set i 0} {$i < 128} {incr i} {
    lappend names "cpl_data\[[expr {128 * $k + $i}]\]"
  }
  lassign $edges west east
  set_io_pin_constraint -region top:[format %.2f $west]-[format %.2f $east] -pin_names $names
}

# Other inbound, ring and scan pins between chunks 0 and 1
set inbound_west [expr {[lindex [dict get $pin_chunk_edges 0] 1] + 0.2}]
set inbound_east [expr {[lindex [dict get $pin_chunk_edges 1] 0] - 0.2}]
set_io_pin_constraint -region top:[format %.2f $inbound_west]-[format %.2f $inbound_east] \
  -pin_names {cpl_valid cpl_slot* cpl_drop iss_* rel_* ring_in_* ring_out_* scan_*}

# Egress at the west end of the south edge, clear of the banks
set_io_pin_constraint -region bottom:0.5-[expr {$pin_bank_west - 1.0}] \
  -pin_names {egr_*}
