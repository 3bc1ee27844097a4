# ============================================================================
# pin_sides.tcl: slice and top pins on their floorplan sides
# ============================================================================
# Sides, from the Sanukite-CIU Specification (5.3 Slice pins, 5.5 Top pins)
# and the Sanukite-CIU Architecture (3 Top ports, 6 Floorplan):
#   slice clocks     core_clk, ring_clk, core_rst, ring_rst: north edge,
#                    within 4 um of the north-east corner
#   slice inbound    cpl_, iss_, rel_, ring_in_, ring_out_, scan_: north
#                    edge, the east two thirds
#   slice egress     egr_: south edge, west of the banks
#   top elbow        core_clk, core_rst_n: the notch's west edge at the
#                    elbow, read as within 10 um of it
#   top notch        cpl_, iss_, rel_: the notch edges, which face the
#                    transaction layer (statement of work,
#                    Requirements: Edges)
#   top egress       slices 0 to 3 on the south edge, 4 to 7 on the west edge
#   top corner       ring_, scan_, ring_clk, ring_rst_n: the west edge up
#                    from the south-west corner, beside u_slice0
# Every slice instance must use the one abstract, at R0, and that abstract
# must carry the slice database's pins.

source [file join [file dirname [info script]] verdict.tcl]

run_check check-pins {
  set copy_dir [setting COPY_DIR]
  set clock_reach 4.0
  set elbow_reach 10.0

  # Pin centre and the die edges that its shapes touch, in um
  proc pin_place {block bterm edges} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] eq "NONE"} {
        continue
      }
      lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
      return {}
    }
    set box [lindex $boxes 0]
    set x [microns $block [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns $block [expr {([$box yMin] + [$box yMax]) / 2}]]
    set touched {}
    dict for {name edge} $edges {
      lassign $edge axis at from to
      lassign [expr {$axis eq "x" ? [list [$box xMin] [$box xMax] $y] : [list [$box yMin] [$box yMax] $x]}] low high along
      set low  [microns $block $low]
      set high [microns $block $high]
      if {$low <= $at + 0.0005 && $high >= $at - 0.0005 && $along >= $from && $along <= $to} {
        lappend touched $name
      }
    }
    return [list $x $y $touched]
  }

  # --------------------------------------------------------------------------
  # Slice
  # --------------------------------------------------------------------------
  set slice [read_copy [setting SLICE_DB] $copy_dir]
  set die   [$slice getDieArea]
  set width  [microns $slice [$die dx]]
  set height [microns $slice [$die dy]]
  # Edges as {axis-of-the-edge coordinate from to}: x for a vertical edge
  set slice_edges [dict create \
    north [list y $height 0 $width] south [list y 0 0 $width] \
    west  [list x 0 0 $height]      east  [list x $width 0 $height]]

  proc slice_group {name} {
    switch -glob -- $name {
      core_clk - ring_clk - core_rst - ring_rst { return clocks }
      egr_*                                     { return egress }
      cpl_* - iss_* - rel_* - ring_in_* - ring_out_* - scan_* { return inbound }
    }
    return ""
  }

  # Egress pins stay west of the completion buffer banks
  set bank_west $width
  foreach inst [$slice getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set bank_west [expr {min($bank_west, [microns $slice [[$inst getBBox] xMin]])}]
    }
  }
  if {$bank_west == $width} {
    error "the slice holds no fakeram_256x128 bank"
  }

  set groups {}
  foreach bterm [$slice getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set group [slice_group $name]
    if {$group eq ""} {
      fault "slice: port $name belongs to no group of the pin plan"
      continue
    }
    set place [pin_place $slice $bterm $slice_edges]
    if {![llength $place]} {
      fault "slice: port $name has no placed pin"
      continue
    }
    lassign $place x y touched
    dict lappend groups $group [list $name $x $y $touched]

    switch $group {
      clocks {
        set ok [expr {"north" in $touched && $width - $x <= $clock_reach}]
        set wanted "north edge within $clock_reach um of the north-east corner"
      }
      inbound {
        set ok [expr {"north" in $touched && $x >= $width / 3.0}]
        set wanted "north edge, east two thirds"
      }
      egress {
        set ok [expr {"south" in $touched && $x < $bank_west}]
        set wanted [format "south edge, west of the banks (%.3f)" $bank_west]
      }
    }
    if {!$ok} {
      fault [format "slice: %s at (%.3f %.3f) is not on the %s" $name $x $y $wanted]
    }
  }

  figure [format "%-18s %5s %-8s %10s %10s" "slice group" pins edges "x min" "x max"]
  foreach group {clocks inbound egress} {
    if {![dict exists $groups $group]} {
      fault "slice: no port of the $group group"
      continue
    }
    set xs {}
    set sides {}
    foreach pin [dict get $groups $group] {
      lappend xs [lindex $pin 1]
      lappend sides {*}[lindex $pin 3]
    }
    figure [format "%-18s %5d %-8s %10.3f %10.3f" $group [llength $xs] [join [lsort -unique $sides] ,] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
  figure [format "%-18s %.3f x %.3f um, banks from x %.3f" "slice die" $width $height $bank_west]

  # --------------------------------------------------------------------------
  # Top: one abstract for every slice
  # --------------------------------------------------------------------------
  set top [read_copy [setting TOP_DB] $copy_dir]
  set slices {}
  foreach inst [$top getInsts] {
    if {[regexp {^u_slice(\d+)$} [$inst getName] -> k]} {
      dict set slices $k $inst
    }
  }
  if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
    error "the top holds slices [lsort [dict keys $slices]], not u_slice0 to u_slice7"
  }
  set abstract [[dict get $slices 0] getMaster]
  dict for {k inst} $slices {
    if {[$inst getMaster] ne $abstract} {
      fault "top: u_slice$k uses [[$inst getMaster] getName], not [$abstract getName]"
    }
    if {[$inst getOrient] ne "R0"} {
      fault "top: u_slice$k is placed [$inst getOrient], not R0"
    }
  }

  # The abstract's pins against the slice database
  set differ {}
  set abstract_pins 0
  foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr abstract_pins
    set name [$mterm getName]
    set bterm [$slice findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend differ "$name is not a port of the slice database"
      continue
    }
    set lef_box [$mterm getBBox]
    set db_box {}
    foreach bpin [$bterm getBPins] {
      lappend db_box {*}[$bpin getBoxes]
    }
    set db_box [lindex $db_box 0]
    if {$db_box eq "" || [$lef_box xMin] != [$db_box xMin] || [$lef_box yMin] != [$db_box yMin] ||
        [$lef_box xMax] != [$db_box xMax] || [$lef_box yMax] != [$db_box yMax]} {
      lappend differ "$name lies elsewhere in the abstract"
    }
  }
  foreach bterm [$slice getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$abstract findMTerm [$bterm getName]] eq "NULL"} {
      lappend differ "[$bterm getName] is missing from the abstract"
    }
  }
  if {[$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy]} {
    lappend differ "the abstract's outline is not the slice's die"
  }
  figure ""
  figure [format "%-34s %d of %d signal pins differ from the slice database" "abstract [$abstract getName]" \
    [llength $differ] $abstract_pins]
  foreach text $differ {
    fault "top: abstract pin $text"
  }

  # --------------------------------------------------------------------------
  # Top: ports
  # --------------------------------------------------------------------------
  # The L outline: the notch is the obstruction that reaches the die's
  # north-east corner.
  set top_die [$top getDieArea]
  set notch {}
  foreach obstruction [$top getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$top_die xMax] && [$box yMax] == [$top_die yMax] &&
        [$box xMin] > [$top_die xMin] && [$box yMin] > [$top_die yMin]} {
      set notch [list [$box xMin] [$box yMin]]
      break
    }
  }
  if {![llength $notch]} {
    error "no notch obstruction at the top's north-east corner"
  }
  set notch_x [microns $top [lindex $notch 0]]
  set notch_y [microns $top [lindex $notch 1]]
  set top_width  [microns $top [$top_die xMax]]
  set top_height [microns $top [$top_die yMax]]
  set top_edges [dict create \
    south       [list y 0 0 $top_width] \
    west        [list x 0 0 $top_height] \
    notch_south [list y $notch_y $notch_x $top_width] \
    notch_west  [list x $notch_x $notch_y $top_height] \
    east        [list x $top_width 0 $notch_y] \
    north       [list y $top_height 0 $notch_x]]

  set corner_y [microns $top [[[dict get $slices 0] getBBox] yMax]]

  # Slice of an egress port bit
  proc egress_slice {name} {
    if {![regexp {^egr_(\w+)\[(\d+)\]$} $name -> field bit]} {
      return -1
    }
    switch $field {
      data    { return [expr {$bit / 128}] }
      tenant  { return [expr {$bit / 7}] }
      bytes   { return [expr {$bit / 4}] }
      default { return $bit }
    }
  }

  set counts {}
  foreach bterm [$top getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set place [pin_place $top $bterm $top_edges]
    if {![llength $place]} {
      fault "top: port $name has no placed pin"
      continue
    }
    lassign $place x y touched

    switch -glob -- $name {
      core_clk - core_rst_n {
        set group "elbow"
        set ok [expr {"notch_west" in $touched && hypot($x - $notch_x, $y - $notch_y) <= $elbow_reach}]
      }
      cpl_* - iss_* - rel_* {
        set group "transaction layer"
        set ok [expr {"notch_west" in $touched || "notch_south" in $touched}]
      }
      egr_* {
        set k [egress_slice $name]
        if {$k < 0 || $k > 7} {
          fault "top: $name belongs to no slice"
          continue
        }
        if {$k < 4} {
          set group "egress, slices 0-3"
          set ok [expr {"south" in $touched}]
        } else {
          set group "egress, slices 4-7"
          set ok [expr {"west" in $touched}]
        }
      }
      ring_* - scan_* {
        set group "south-west corner"
        set ok [expr {"west" in $touched && $y <= $corner_y}]
      }
      default {
        fault "top: port $name belongs to no group of the pin plan"
        continue
      }
    }
    dict incr counts $group
    if {!$ok} {
      dict incr counts "$group, misplaced"
      fault [format "top: %s at (%.3f %.3f) on %s is not where its group belongs (%s)" $name $x $y \
        [expr {[llength $touched] ? [join $touched ,] : "no edge"}] $group]
    }
  }

  figure [format "%-34s %9.3f x %.3f um, notch from (%.3f %.3f)" "top die" $top_width $top_height $notch_x $notch_y]
  figure [format "%-34s %6s %10s" "top group" pins misplaced]
  foreach group {"elbow" "transaction layer" "egress, slices 0-3" "egress, slices 4-7" "south-west corner"} {
    set total [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
    set wrong [expr {[dict exists $counts "$group, misplaced"] ? [dict get $counts "$group, misplaced"] : 0}]
    if {$total == 0} {
      fault "top: no port in the group $group"
    }
    figure [format "%-34s %6d %10d" $group $total $wrong]
  }

  finish check-pins "Pin sides\nslice: [setting SLICE_DB]\ntop:   [setting TOP_DB]"
}
