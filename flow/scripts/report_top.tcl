# ============================================================================
# report_top.tcl: stage summary of the top
# ============================================================================

# Cells by kind, area, electrical violations and the worst paths of a stage
proc report_stage {file stage} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind slice
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
      set kind filler
    } elseif {[regexp {^(BUF|HB)} $name] && [regexp {^(clkbuf|clkload|delaybuf|cts)} [$inst getName]]} {
      set kind clock_buffer
    } elseif {[regexp {^(BUF|HB)} $name] && [string match hold* [$inst getName]]} {
      set kind hold_buffer
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set kind buffer
    } elseif {[regexp {^(INV|CKINV)} $name]} {
      set kind inverter
    } elseif {[string match SDF* $name]} {
      set kind scan_flop
    } elseif {[string match ICG* $name]} {
      set kind clock_gate
    } else {
      set kind logic
    }
    dict incr counts $kind
  }

  set out [open $file a]
  puts $out "== $stage: cells"
  set total 0
  foreach kind {slice scan_flop clock_gate logic buffer inverter clock_buffer hold_buffer tap filler} {
    if {[dict exists $counts $kind]} {
      puts $out [format "  %-14s %7d" $kind [dict get $counts $kind]]
      incr total [dict get $counts $kind]
    }
  }
  puts $out [format "  %-14s %7d" total $total]
  # No fanout limit is set, and the timer's fanout count crashed after the
  # top's global route (signal 11 in CheckFanouts), so only slew and
  # capacitance are counted.
  puts $out [format "== %s: max slew %d, max capacitance %d violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $out
  tee -quiet -append -file $file {report_design_area}

  set timing $::reports/${stage}_timing.txt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {net slew cap fanout input_pin} -digits 1 > $timing
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $timing
  report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end \
    -digits 1 > $::reports/${stage}_endpoints.txt
  report_check_types -max_slew -max_capacitance -violators -digits 1 \
    > $::reports/${stage}_electrical.txt
}

# Slice pin at the far end of a chain of buffers, from a net toward its
# loads or its driver; anything else is returned as found
proc through_buffers {net direction} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set found {}
    foreach iterm [$net getITerms] {
      if {($direction eq "load") == [$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
    if {[llength $found] != 1} {
      return "[llength $found] ${direction}s on [$net getName]"
    }
    set inst [[lindex $found 0] getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      return "[$inst getName]/[[[lindex $found 0] getMTerm] getName]"
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return "[$inst getName] ($master)"
    }
    set net [[$inst findITerm [expr {$direction eq "load" ? "Y" : "A"}]] getNet]
  }
  return "more than 20 buffers from [$net getName]"
}

# Top scan ports 0 to 95 are the slices' chains: bit 12k+j is chain j of
# slice k, joined by buffers only
proc check_slice_scan_ports {} {
  set block [ord::get_db_block]
  set faults {}
  for {set bit 0} {$bit < 96} {incr bit} {
    set slice u_slice[expr {$bit / 12}]
    set chain [expr {$bit % 12}]
    foreach {port direction pin} [list scan_in load scan_in scan_out driver scan_out] {
      set wanted "$slice/$pin\[$chain\]"
      set found [through_buffers [[$block findBTerm "$port\[$bit\]"] getNet] $direction]
      if {$found ne $wanted} {
        lappend faults "$port\[$bit\] reaches $found, not $wanted"
      }
    }
  }
  if {[llength $faults]} {
    utl::error FLW 26 "[llength $faults] slice scan ports not joined by buffers only:\n[join [lrange $faults 0 19] \n]"
  }
  utl::info FLW 27 "scan ports 0 to 95 reach their slice chains through buffers only"
}
