# ============================================================================
# slvt_share.tcl: SLVT share of cells at each level
# ============================================================================
# Limit: Sanukite-CIU Specification, 5.7 Layers, power and Vt. SLVT cells
# are at most 32% of each level's cells (the flow's SLVT_MAX_PCT). Cells are
# the placed standard cells that carry logic. Taps, fill and decaps are left
# out of the count, which can only raise the share.

source [file join [file dirname [info script]] verdict.tcl]

run_check check-slvt {
  set limit     [setting SLVT_MAX_PCT]
  set copy_dir  [setting COPY_DIR]
  set instances [setting SLICE_INSTANCES]

  proc vt_counts {block} {
    set counts {L 0 R 0 SL 0}
    set areas  {L 0.0 R 0.0 SL 0.0}
    set unknown {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name   [$master getName]
      if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
      }
      if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        lappend unknown $name
        continue
      }
      dict incr counts $vt
      dict set areas $vt [expr {[dict get $areas $vt] +
        [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    }
    return [list $counts $areas [lsort -unique $unknown]]
  }

  proc share_line {label counts areas} {
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set area  [tcl::mathop::+ {*}[dict values $areas]]
    if {$cells == 0} {
      error "$label has no standard cells"
    }
    set share      [expr {100.0 * [dict get $counts SL] / $cells}]
    set area_share [expr {100.0 * [dict get $areas SL] / $area}]
    figure [format "%-22s %8d %8d %8d %8d %7.1f%% %7.1f%%" $label $cells \
      [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $area_share]
    return $share
  }

  # --------------------------------------------------------------------------
  # Levels
  # --------------------------------------------------------------------------
  figure [format "%-22s %8s %8s %8s %8s %8s %8s" level cells LVT RVT SLVT "SLVT" "by area"]
  set total_counts {L 0 R 0 SL 0}
  set total_areas  {L 0.0 R 0.0 SL 0.0}
  foreach {label db_file copies} [list ciu_slice [setting SLICE_DB] $instances ciu_top [setting TOP_DB] 1] {
    set block [read_copy $db_file $copy_dir]
    lassign [vt_counts $block] counts areas unknown
    if {[llength $unknown]} {
      fault "$label: cells of no known Vt: [lrange $unknown 0 9]"
    }
    set share [share_line $label $counts $areas]
    if {$share > $limit} {
      fault [format "%s: SLVT on %.1f%% of cells, above %s%%" $label $share $limit]
    }
    foreach vt {L R SL} {
      dict incr total_counts $vt [expr {$copies * [dict get $counts $vt]}]
      dict set total_areas $vt [expr {[dict get $total_areas $vt] + $copies * [dict get $areas $vt]}]
    }
  }

  # Every slice instance carries the same netlist
  set share [share_line "unit ($instances slices)" $total_counts $total_areas]
  if {$share > $limit} {
    fault [format "unit: SLVT on %.1f%% of cells, above %s%%" $share $limit]
  }
  figure "limit                  SLVT on at most $limit% of cells at each level and in the unit"

  finish check-slvt "SLVT share of cells\nslice: [setting SLICE_DB]\ntop:   [setting TOP_DB]"
}
