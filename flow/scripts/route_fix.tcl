# ============================================================================
# route_fix.tcl: a scripted metal repair of the router's last violations
# ============================================================================
# Reads a routed database (FIX_SOURCE) and the router's marker report of the
# stage that wrote it, destroys the wires of every net whose route guides
# come within FIX_WINDOW_UM of a marker, and routes those nets again around
# the untouched wires. No cell is added, moved or resized, so timing changes
# only by the rerouted wires. Writes FIX_STAGE.odb and its marker report.

source $::env(SCRIPTS_DIR)/corners.tcl
source $::env(SCRIPTS_DIR)/checks.tcl
set from_stage $::env(FIX_SOURCE)
set stage      $::env(FIX_STAGE)
set window_um  [expr {[info exists ::env(FIX_WINDOW_UM)] ? $::env(FIX_WINDOW_UM) : 2.0}]
load_checkpoint $build/$from_stage.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$max_layer \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$max_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary $reports/${stage}_summary.txt
file delete $summary

# ----------------------------------------------------------------------------
# Markers of the source stage
# ----------------------------------------------------------------------------
# Each marker is a bbox line of the router's report; a report that cannot be
# read, or a violation without its bbox, stops the stage.
set report_file $reports/${from_stage}_drc.rpt
if {![file readable $report_file]} {
  utl::error FLW 140 "no marker report $report_file of stage $from_stage"
}
set fh [open $report_file]
set text [read $fh]
close $fh
set violations [regexp -all -line {^\s*violation type:} $text]
set boxes {}
foreach {all x0 y0 x1 y1 layer} [regexp -all -inline -line \
    {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
  lappend boxes [list $x0 $y0 $x1 $y1 $layer]
}
if {[llength $boxes] != $violations} {
  utl::error FLW 141 "$report_file: $violations violations but [llength $boxes] bbox lines"
}
if {$violations == 0} {
  utl::error FLW 142 "$report_file has no violation: there is nothing to repair"
}
utl::info FLW 143 "$violations markers read from $report_file"

# ----------------------------------------------------------------------------
# Nets within the window of a marker, by their route guides
# ----------------------------------------------------------------------------
set reach [expr {$window_um * $dbu}]
set windows {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  lappend windows [list [expr {round($x0 * $dbu - $reach)}] [expr {round($y0 * $dbu - $reach)}] \
                        [expr {round($x1 * $dbu + $reach)}] [expr {round($y1 * $dbu + $reach)}]]
}
set chosen {}
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    incr unguided
    continue
  }
  foreach guide $guides {
    set g [$guide getBox]
    set hit 0
    foreach w $windows {
      lassign $w wx0 wy0 wx1 wy1
      if {[$g xMax] >= $wx0 && [$g xMin] <= $wx1 && [$g yMax] >= $wy0 && [$g yMin] <= $wy1} {
        set hit 1
        break
      }
    }
    if {$hit} {
      dict set chosen [$net getName] $net
      break
    }
  }
}
# The nets of the pins in FIX_PIN_NETS (instance/pin) as well. The detailed
# router can stop with DRT-1231 on an untouched pin near the rerouted nets
# that has lost its access point (S35's first fix: u_issue_queue's
# entries[71] scan enable); routing that pin's net again too gives it one.
set pin_nets 0
foreach pin [regexp -all -inline {\S+} [expr {[info exists ::env(FIX_PIN_NETS)] ? $::env(FIX_PIN_NETS) : ""}]] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 149 "FIX_PIN_NETS: no connected pin $pin"
  }
  set net [$iterm getNet]
  if {![dict exists $chosen [$net getName]] && [$net getWire] ne "NULL"} {
    dict set chosen [$net getName] $net
    incr pin_nets
  }
}
utl::info FLW 150 "$pin_nets more nets of the pins in FIX_PIN_NETS"
# A routed net without guides cannot be routed again by the detailed router
if {$unguided > 0} {
  utl::warn FLW 144 "$unguided routed nets have no route guides and are left as they are"
}
if {[dict size $chosen] == 0} {
  utl::error FLW 145 "no net has a guide within $window_um um of a marker"
}
set out [open $summary a]
puts $out "== route fix of $from_stage: $violations markers, [dict size $chosen] nets within $window_um um"
dict for {name net} $chosen {
  puts $out "rerouted  $name"
  odb::dbWire_destroy [$net getWire]
}
close $out
utl::info FLW 146 "wires of [dict size $chosen] nets destroyed within $window_um um of the markers"

set route_limit {}
if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
  set route_limit [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
file delete $reports/${stage}_drc.rpt
set t0 [clock seconds]
detailed_route -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_limit
utl::info FLW 147 "detailed route of the fix in [expr {[clock seconds] - $t0}] s"

check_placement -verbose
global_connect
check_supplies
write_db $build/$stage.odb

set fh [open $reports/${stage}_drc.rpt]
set left [regexp -all -line {^\s*violation type:} [read $fh]]
close $fh
set out [open $summary a]
puts $out "== route fix detailed route: $left violations"
close $out
utl::info FLW 148 "$left violations after the fix"
