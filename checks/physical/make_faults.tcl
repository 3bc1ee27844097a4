# ============================================================================
# make_faults.tcl: damaged database copies for the fault runs
# ============================================================================
# Each copy carries one fault that a physical check must report:
#   slice_slvt.odb    two cells in five swapped to their SLVT twins
#   slice_pins.odb    egr_valid moved to the north edge
#   top_channel.odb   u_slice1 moved 2 um east, so its west channel is 14 um
#   top_spine.odb     u_slice4 moved 2.16 um north, so the spine is 30.24 um
#   top_pins.odb      egr_valid[5] moved from the west edge to the south edge

set slice_db  $::env(SLICE_DB)
set top_db    $::env(TOP_DB)
set fault_dir $::env(FAULT_DIR)
file mkdir $fault_dir

proc open_copy {db_file} {
  if {![file readable $db_file]} {
    error "cannot read $db_file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $db_file
  return $db
}

# Replaces every pin shape of a port by one box at the given place
proc move_pin {block name layer_name x0 y0 x1 y1} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
set db [open_copy $slice_db]
set block [[$db getChip] getBlock]
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt]} {
    continue
  }
  incr index
  if {$index % 5 >= 2} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
odb::write_db $db $fault_dir/slice_slvt.odb
puts "slice_slvt.odb: $swapped cells swapped to SLVT"

set db [open_copy $slice_db]
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set x [expr {[$die xMin] + ([$die xMax] - [$die xMin]) / 10}]
move_pin $block egr_valid M3 $x [expr {[$die yMax] - 37}] [expr {$x + 18}] [$die yMax]
odb::write_db $db $fault_dir/slice_pins.odb
puts "slice_pins.odb: egr_valid on the north edge"

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
proc move_slice {top_db name dx_um dy_um out_file} {
  set db [open_copy $top_db]
  set block [[$db getChip] getBlock]
  set slice [$block findInst $name]
  if {$slice eq "NULL"} {
    error "no $name in $top_db"
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign [$slice getLocation] x y
  $slice setPlacementStatus PLACED
  $slice setLocation [expr {$x + round($dx_um * $dbu)}] [expr {$y + round($dy_um * $dbu)}]
  odb::write_db $db $out_file
  puts "[file tail $out_file]: $name moved by ($dx_um, $dy_um) um"
}

move_slice $top_db u_slice1 2.0 0.0 $fault_dir/top_channel.odb
move_slice $top_db u_slice4 0.0 2.16 $fault_dir/top_spine.odb

set db [open_copy $top_db]
set block [[$db getChip] getBlock]
set x [expr {300 * [$block getDbUnitsPerMicron]}]
move_pin $block {egr_valid[5]} M5 $x 0 [expr {$x + 24}] 200
odb::write_db $db $fault_dir/top_pins.odb
puts "top_pins.odb: egr_valid\[5\] on the south edge"
