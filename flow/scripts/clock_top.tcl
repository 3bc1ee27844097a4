# ============================================================================
# clock_top.tcl: slice insertion delay and clock balance at the top
# ============================================================================

# Mean of rise and fall of the max_clock_tree_path on a clock pin of the
# slice view, and its fastest clock-to-output arc at the smallest load, in ps
proc view_clock_figures {lib_file clock} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    utl::error FLW 66 "$lib_file has no pin $clock"
  }
  set pattern {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}
  if {![regexp -start $start $pattern $text -> rise fall]} {
    return [list 0.0 inf]
  }
  set fastest inf
  set pattern [format {related_pin : "%s";\s*timing_type : rising_edge;\s*cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\([^)]*\);\s*values\("([-0-9.eE]+)} $clock]
  foreach {match value} [regexp -all -inline $pattern $text] {
    set fastest [expr {min($fastest, $value)}]
  }
  return [list [expr {($rise + $fall) / 2.0}] $fastest]
}

# Insertion delay of each slice clock at the slow and fast corners, in ps,
# as {clock {slow ps fast ps}}. Empty where the view's arcs leave the tree
# out: every clock-to-output arc then starts before the tree path ends.
proc slice_insertion {} {
  set found {}
  foreach clock {core_clk ring_clk} {
    foreach {scene kit_corner} {slow SS fast FF} {
      lassign [view_clock_figures $::env(EXTRA_LIBS_$kit_corner) $clock] tree fastest
      if {$tree > 0 && $fastest < $tree} {
        utl::info FLW 67 [format "%s view: %s tree path %.1f ps, fastest clock-to-output %.1f ps" \
          $kit_corner $clock $tree $fastest]
        return {}
      }
      dict set found $clock $scene $tree
    }
  }
  return $found
}

# Arrival at each slice clock pin plus the slice's insertion delay, against
# the mean arrival at the top's own registers, at every corner
proc report_slice_balance {file insertion} {
  set out [open $file a]
  puts $out "== slice clock pins against the top registers (ps)"
  puts $out [format "%-9s %-5s %-9s %9s %9s %9s %9s" clock scene pin arrival insertion latency offset]
  foreach clock {core_clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name registers means
    if {![dict size $means]} {
      puts $out "$clock: ideal clock, no balance"
      continue
    }
    set limit [expr {0.05 * [[sta::find_clock $clock] period] * 1e12}]
    set worst 0.0
    dict for {scene mean} $means {
      set spread {}
      dict for {pin corners} $registers {
        lappend spread [expr {1e12 * ([dict get $corners $scene] - $mean)}]
      }
      puts $out [format "%-9s %-5s %-9s %9.1f %9s %9s %9s  (%d registers, %.1f to %+.1f)" $clock $scene \
        registers [expr {1e12 * $mean}] - - - [llength $spread] \
        [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
      for {set k 0} {$k < 8} {incr k} {
        set pin [get_pins u_slice$k/$clock]
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $name $scene]
        set extra [expr {[dict exists $insertion $clock $scene] ? [dict get $insertion $clock $scene] : 0.0}]
        set latency [expr {1e12 * $arrival + $extra}]
        set offset [expr {$latency - 1e12 * $mean}]
        set worst [expr {max($worst, abs($offset))}]
        puts $out [format "%-9s %-5s %-9s %9.1f %9.1f %9.1f %+9.1f" $clock $scene u_slice$k \
          [expr {1e12 * $arrival}] $extra $latency $offset]
      }
    }
    puts $out [format "%-9s worst offset %.1f ps, limit %.1f ps (5%% of the period)" $clock $worst $limit]
  }
  close $out
}

# Offsets of the slice pins' latency from the registers' mean, in ps, as
# {scene {slice offset}}
proc slice_offsets {clock insertion} {
  lassign [::clock_arrival::measure $clock] name registers means
  set found {}
  dict for {scene mean} $means {
    for {set k 0} {$k < 8} {incr k} {
      set pin [get_pins u_slice$k/$clock]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $name $scene]
      set extra [expr {[dict exists $insertion $clock $scene] ? [dict get $insertion $clock $scene] : 0.0}]
      dict set found $scene $k [expr {1e12 * ($arrival - $mean) + $extra}]
    }
  }
  return $found
}

# True where a clock tree pin leads to a slice clock pin
proc reaches_slice {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [reaches_slice $load]} {
        return 1
      }
    }
  }
  return 0
}

# Input pin where the tree of a clock port first branches off toward the
# registers alone
proc register_branch {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  for {set depth 0} {$depth < 10} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set free {}
    foreach load $loads {
      if {![reaches_slice $load]} {
        lappend free $load
      }
    }
    if {[llength $free] == 1} {
      return [lindex $free 0]
    }
    if {[llength $loads] != 1} {
      break
    }
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [$net getNet]
  }
  utl::error FLW 68 "no branch of $clock that reaches the registers alone"
}

# The tree builder balances the slice pins at the slow corner, and the
# slices' own trees scale differently to the fast corner than the top's
# wires. Buffers ahead of the register branch delay the registers until the
# offsets of both corners are centred on zero.
proc centre_slice_offsets {clock insertion} {
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::first_tag]
  set added 0
  for {set step 0} {$step < 12} {incr step} {
    set offsets {}
    dict for {scene values} [slice_offsets $clock $insertion] {
      lappend offsets {*}[dict values $values]
    }
    set centre [expr {([tcl::mathfunc::max {*}$offsets] + [tcl::mathfunc::min {*}$offsets]) / 2.0}]
    if {$step > 0 && $centre > $last - 2.0} {
      break
    }
    if {$centre < 8.0} {
      break
    }
    set load [register_branch $clock]
    lassign [[$load getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -load_pins [list [[$load getInst] getName]/[[$load getMTerm] getName]] \
      -buffer_cell [$master getName] -buffer_name ${clock}_register_delay_$step \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    estimate_parasitics -placement
    set last $centre
    incr added
  }
  utl::info FLW 69 [format "%s: %d buffers ahead of the register branch, slice offsets centred at %.1f ps" \
    $clock $added $centre]
}
