# ============================================================================
# floorplan_top.tcl: L-shaped top outline, slices, pins and keep-outs
# ============================================================================

source $::env(SCRIPTS_DIR)/platform.tcl
load_checkpoint $build/2_scan.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

proc snap_down {value step} {
  return [expr {int(floor(double($value) / $step)) * $step}]
}

# ----------------------------------------------------------------------------
# Slice outline and grids
# ----------------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
  if {[regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 8} {
  error "floorplan_top: expected u_slice0 to u_slice7, found [dict keys $slices]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width  [$slice_master getWidth]
set slice_height [$slice_master getHeight]

set core_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$first_tag]
set site       [$core_master getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Slice corners sit on the site grid and on the tracks of the slice's pin
# layers, so every copy presents its pins on the top's tracks.
set pin_layers {}
foreach mterm [$slice_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set pin_layers [$layer getName] [$layer getPitch]
      }
    }
  }
}
set grid_x $site_width
set grid_y [expr {2 * $row_height}]
dict for {name pitch} $pin_layers {
  set grid_x [lcm $grid_x $pitch]
  set grid_y [lcm $grid_y $pitch]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Targets in um. The channel is the specification's limit and is snapped
# down, every other band is snapped up.
set strip_target    10.0
set channel_limit   12.0
set spine_target    28.0
set end_target       5.0
set core_margin      1.08

set grid_xy [lcm $grid_x $grid_y]
set strip   [snap_up   [expr {$strip_target  * $dbu}] $grid_xy]
set spine   [snap_up   [expr {$spine_target  * $dbu}] $grid_xy]
set end     [snap_up   [expr {$end_target    * $dbu}] $grid_xy]
set pitch_x [snap_down [expr {$slice_width  + $channel_limit * $dbu}] $grid_x]
set pitch_y [snap_down [expr {$slice_height + $channel_limit * $dbu}] $grid_y]
set channel_x [expr {$pitch_x - $slice_width}]
set channel_y [expr {$pitch_y - $slice_height}]

# Row leg: strip, slices 0 to 3 with three channels, and the east end.
# Column leg: strip, slice 0, the spine, slices 4 to 7 with three channels,
# and the north end. The notch is the rest, beyond the spine.
set die_width  [expr {$strip + 3 * $pitch_x + $slice_width + $end}]
set die_height [expr {$strip + $slice_height + $spine + 3 * $pitch_y + $slice_height + $end}]
set notch_x    [expr {$strip + $slice_width + $spine}]
set notch_y    [expr {$strip + $slice_height + $spine}]

set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y \
  $notch_x $die_height 0 $die_height]
set die_um {}
foreach value $die_polygon {
  lappend die_um [um $value]
}

set margin [expr {round($core_margin * $dbu)}]
set core_um [list \
  [um $margin] [um $margin] \
  [um [expr {$die_width - $margin}]] [um $margin] \
  [um [expr {$die_width - $margin}]] [um [expr {$notch_y - $margin}]] \
  [um [expr {$notch_x - $margin}]] [um [expr {$notch_y - $margin}]] \
  [um [expr {$notch_x - $margin}]] [um [expr {$die_height - $margin}]] \
  [um $margin] [um [expr {$die_height - $margin}]]]

initialize_floorplan -die_area $die_um -core_area $core_um -site [$site getName]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Slices 0 to 3 in a row along the south edge, 4 to 7 in a column above the
# spine over slice 0. One orientation, so one pin plan serves both legs.
set slice_origin {}
for {set k 0} {$k < 4} {incr k} {
  dict set slice_origin $k [list [expr {$strip + $k * $pitch_x}] $strip]
}
for {set k 4} {$k < 8} {incr k} {
  dict set slice_origin $k [list $strip [expr {$notch_y + ($k - 4) * $pitch_y}]]
}
dict for {k origin} $slice_origin {
  set inst [dict get $slices $k]
  $inst setOrient R0
  $inst setLocation {*}$origin
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Channels carry wires only, so their rows are cut away and no cell or tap
# can land there.
set channels {}
for {set k 0} {$k < 3} {incr k} {
  set x [expr {$strip + $k * $pitch_x + $slice_width}]
  lappend channels [list $x $strip [expr {$x + $channel_x}] [expr {$strip + $slice_height}]]
}
for {set k 4} {$k < 7} {incr k} {
  set y [expr {$notch_y + ($k - 4) * $pitch_y + $slice_height}]
  lappend channels [list $strip $y [expr {$strip + $slice_width}] [expr {$y + $channel_y}]]
}

# The south completion trunk turns at the foot of the elbow, above the mouth
# of the first row channel, from the column's spine into the row's. Placed
# freely, the trunk's 512 output inverters and their repair buffers gathered
# at that branch point (274 cells in 9 x 5 um on T26), and every detailed
# route from T20 to T26 ended with its last violations there, on the M2 to
# M5 pin access of those cells (x 175 to 185, y 170 to 175 um). The foot of
# the elbow, from the east end of slice 0's stage rows to the notch and as
# high as those rows, has its rows cut away like a channel, so that the
# trunk turns where no cell stands and its drivers stand around it.
set elbow_keepout [list \
  [expr {$strip + $slice_width + round(5.5 * $dbu)}] [expr {$strip + $slice_height}] \
  [expr {$notch_x - round(4.0 * $dbu)}] [expr {$strip + $slice_height + round(12.0 * $dbu)}]]
lappend channels $elbow_keepout

proc cut_row {row x0 x1} {
  set box    [$row getBBox]
  set site   [$row getSite]
  set step   [$row getSpacing]
  set orient [$row getOrient]
  set name   [$row getName]
  set y      [$box yMin]
  set left   [expr {([snap_down $x0 $step] - [$box xMin]) / $step}]
  set right  [expr {([$box xMax] - [snap_up $x1 $step]) / $step}]
  set right_x [expr {[$box xMax] - $right * $step}]
  set row_x  [$box xMin]
  odb::dbRow_destroy $row
  if {$left > 0} {
    odb::dbRow_create $::block ${name}_a $site $row_x $y $orient HORIZONTAL $left $step
  }
  if {$right > 0} {
    odb::dbRow_create $::block ${name}_b $site $right_x $y $orient HORIZONTAL $right $step
  }
}

foreach box $channels {
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] > $y0 && [$row_box yMin] < $y1 &&
        [$row_box xMax] > $x0 && [$row_box xMin] < $x1} {
      cut_row $row $x0 $x1
    }
  }
}

# The routers work inside the die's bounding box, so the notch gets an
# obstruction on every metal to keep wires out of the transaction layer.
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $notch_x $notch_y $die_width $die_height
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_matching {patterns} {
  set found {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

proc track_start {layer axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {$axis eq "x"} {
    return [lrange [$grid getGridPatternX 0] 0 2]
  }
  return [lrange [$grid getGridPatternY 0] 0 2]
}

# Next track at or beyond a coordinate, walking up or down.
proc on_track {layer axis value direction} {
  lassign [track_start $layer $axis] origin count step
  set n [expr {($value - $origin) / double($step)}]
  set n [expr {$direction > 0 ? int(ceil($n)) : int(floor($n))}]
  return [expr {$origin + $n * $step}]
}

# One pin on an edge: south, west or notch_west (facing east into the
# notch), centred on a track at along.
proc place_port {port edge layer along} {
  set tech_layer [$::tech findLayer $layer]
  set width  [$tech_layer getWidth]
  set length [expr {round(0.2 * $::dbu)}]
  switch $edge {
    south       { set x $along; set y [expr {$length / 2}] }
    west        { set x [expr {$length / 2}]; set y $along }
    notch_west  { set x [expr {$::notch_x - $length / 2}]; set y $along }
  }
  if {$edge in {west notch_west}} {
    set size [list [um $length] [um $width]]
  } else {
    set size [list [um $width] [um $length]]
  }
  place_pin -pin_name $port -layer $layer -location [list [um $x] [um $y]] -pin_size $size
}

# Pins alternate over the layers and take every spacing-th track of each,
# walking from start in direction. Returns where the furthest layer stopped.
proc place_ports {ports edge start direction layers spacing} {
  set axis [expr {$edge in {west notch_west} ? "y" : "x"}]
  set cursor {}
  foreach layer $layers {
    dict set cursor $layer $start
  }
  set i 0
  foreach port $ports {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    lassign [track_start $layer $axis] origin count step
    set along [on_track $layer $axis [dict get $cursor $layer] $direction]
    place_port $port $edge $layer $along
    dict set cursor $layer [expr {$along + $direction * $spacing * $step}]
    incr i
  }
  set furthest $start
  foreach layer $layers {
    if {$direction * ([dict get $cursor $layer] - $furthest) > 0} {
      set furthest [dict get $cursor $layer]
    }
  }
  return $furthest
}

# Slice pin on a top port's net, straight or through one buffer
proc slice_pin_of {port} {
  set net [[$::block findBTerm $port] getNet]
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq [$::slice_master getName]} {
      return $iterm
    }
    if {[$master getType] eq "CORE" && [llength [[$iterm getInst] getITerms]] <= 4} {
      foreach other [[$iterm getInst] getITerms] {
        if {[$other isInputSignal] || [$other isOutputSignal]} {
          if {[$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  foreach net [lrange $nets 1 end] {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq [$::slice_master getName]} {
        return $iterm
      }
    }
  }
  return ""
}

# Clock and reset at the elbow, on the notch's west edge
set elbow [expr {$notch_y + round(1.0 * $dbu)}]
set cursor [place_ports {core_clk core_rst_n} notch_west $elbow 1 {M6} 4]

# Completions, issue records and released tags above them, on the notch's
# west edge. Every completion bit feeds a trunk register on each leg, so
# with its pins here only the south trunk turns the elbow, downward, and the
# row spine east of the elbow carries the south trunk alone. From the notch's
# south edge the column's copy crossed the row spine's trunk at the elbow,
# and global routing overflowed there into the notch.
foreach group {cpl_* iss_* rel_*} {
  set cursor [place_ports [ports_matching $group] notch_west [expr {$cursor + round(1.0 * $dbu)}] 1 {M4 M6} 4]
}

# Ring, scan and the ring clock at the south-west corner, up the west edge
set sw_ports [concat {ring_clk ring_rst_n} [ports_matching {ring_in_* ring_out_*}] [ports_matching {scan_*}]]
place_ports $sw_ports west [expr {$margin + round(1.0 * $dbu)}] 1 {M4 M6} 2

# Egress: each port faces the slice pin on its net. Ports of slices 0 to 3
# sit on the south edge at or just east of their pins, two M5 tracks apart.
# Slices 4 to 7 leave through the gap below them to the west edge, the
# westmost slice pin taking the highest port, so that no two wires cross.
set egress {}
foreach port [ports_matching {egr_*}] {
  set iterm [slice_pin_of $port]

  # Tenant bits above the slices' range are tied low in the top, so they
  # stand beside bit 0 of their slice's field.
  if {$iterm eq "" && [regexp {^egr_tenant\[(\d+)\]$} $port -> bit]} {
    set iterm [slice_pin_of "egr_tenant\[[expr {$bit / 7 * 7}]\]"]
  }
  if {$iterm eq ""} {
    error "floorplan_top: $port reaches no slice pin"
  }
  set k [string range [[$iterm getInst] getName] 7 end]
  set box [$iterm getBBox]
  dict lappend egress $k [list [expr {([$box xMin] + [$box xMax]) / 2}] $port]
}
dict for {k pins} $egress {
  set pins [lsort -integer -index 0 $pins]
  if {$k < 4} {
    set cursor 0
    lassign [track_start M5 x] origin count step
    foreach pin $pins {
      lassign $pin x port
      set along [on_track M5 x [expr {max($x, $cursor)}] 1]
      place_port $port south M5 $along
      set cursor [expr {$along + 2 * $step}]
    }
  } else {
    set gap_below [expr {$k == 4 ? $spine : $channel_y}]
    set start [expr {[lindex [dict get $slice_origin $k] 1] - $gap_below + round(1.0 * $dbu)}]
    set ports {}
    foreach pin [lreverse $pins] {
      lappend ports [lindex $pin 1]
    }
    place_ports $ports west $start 1 {M4 M6} 2
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan_top: ports without a pin: $unplaced"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $reports/floorplan.rpt w]
puts $report "Top outline (um)"
puts $report [format "  %-34s %9.3f x %9.3f" "slice (from its abstract)" [um $slice_width] [um $slice_height]]
puts $report [format "  %-34s %9.3f x %9.3f" "grid for slice corners" [um $grid_x] [um $grid_y]]
puts $report [format "  %-34s %9.3f" "port-buffer strip" [um $strip]]
puts $report [format "  %-34s %9.3f / %9.3f" "channel, row / column" [um $channel_x] [um $channel_y]]
puts $report [format "  %-34s %9.3f" "spine" [um $spine]]
puts $report [format "  %-34s %9.3f" "east and north end" [um $end]]
puts $report [format "  %-34s %9.3f = %.3f + 4 x %.3f + 3 x %.3f + %.3f" "die width" [um $die_width] \
  [um $strip] [um $slice_width] [um $channel_x] [um $end]]
puts $report [format "  %-34s %9.3f = %.3f + 5 x %.3f + %.3f + 3 x %.3f + %.3f" "die height" [um $die_height] \
  [um $strip] [um $slice_height] [um $spine] [um $channel_y] [um $end]]
puts $report [format "  %-34s %9.3f x %9.3f from (%.3f, %.3f)" "notch" \
  [um [expr {$die_width - $notch_x}]] [um [expr {$die_height - $notch_y}]] [um $notch_x] [um $notch_y]]
puts $report [format "  %-34s (%.3f, %.3f) to (%.3f, %.3f)" "cell keep-out at the elbow's foot" \
  {*}[lmap value $elbow_keepout {um $value}]]
set die_area [expr {([um $die_width] * [um $die_height]) - ([um [expr {$die_width - $notch_x}]] * [um [expr {$die_height - $notch_y}]])}]
puts $report [format "  %-34s %9.1f um2" "die area (L)" $die_area]
puts $report ""
puts $report "Slices (lower-left corner, um)"
dict for {k origin} $slice_origin {
  puts $report [format "  u_slice%d  %9.3f %9.3f  R0" $k [um [lindex $origin 0]] [um [lindex $origin 1]]]
}
close $report

write_db $build/3_floorplan.odb
