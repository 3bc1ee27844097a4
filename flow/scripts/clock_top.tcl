# ============================================================================
# clock_top.tcl: slice insertion delay and clock balance at the top
# ============================================================================

# Mean of rise and fall of the max_clock_tree_path on a clock pin of the
# slice view, its fastest clock-to-output arc at the smallest load, and the
# mean of rise and fall of its min_clock_tree_path, in ps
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
    return [list 0.0 inf 0.0]
  }
  set shortest 0.0
  set pattern {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)}
  if {[regexp -start $start $pattern $text -> min_rise min_fall]} {
    set shortest [expr {($min_rise + $min_fall) / 2.0}]
  }
  set fastest inf
  set pattern [format {related_pin : "%s";\s*timing_type : rising_edge;\s*cell_(?:rise|fall)\(\w+\)\s*\{\s*index_1\([^)]*\);\s*values\("([-0-9.eE]+)} $clock]
  foreach {match value} [regexp -all -inline $pattern $text] {
    set fastest [expr {min($fastest, $value)}]
  }
  return [list [expr {($rise + $fall) / 2.0}] $fastest $shortest]
}

# Insertion delay of each slice clock at the slow and fast corners, in ps,
# as {clock {slow ps fast ps}}. Empty where the view's arcs leave the tree
# out: every clock-to-output arc then starts before the shortest tree path
# ends. The longest tree path is no bound: on views timed on sign-off's
# parasitics (S31 at SS: 233 to 353 ps), registers near the pins drive
# outputs before the latest register is clocked.
proc slice_insertion {} {
  set found {}
  foreach clock {core_clk ring_clk} {
    foreach {scene kit_corner} {slow SS fast FF} {
      lassign [view_clock_figures $::env(EXTRA_LIBS_$kit_corner) $clock] tree fastest shortest
      if {$tree > 0 && $fastest < $shortest} {
        utl::info FLW 67 [format "%s view: %s tree paths %.1f to %.1f ps, fastest clock-to-output %.1f ps" \
          $kit_corner $clock $shortest $tree $fastest]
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

# ----------------------------------------------------------------------------
# Sink balance
# ----------------------------------------------------------------------------
# The tree builder leaves the top's registers spread over about 230 ps and
# the slice pins (with their insertion delay) over about 140 ps (run T14
# after the tree, at SS), while check-skew wants every register on a path
# across a slice's ports within 5% of the period. Each sink that arrives
# early against a target is delayed by buffers in front of it: a register
# alone, the registers behind one clock gate together (in front of the
# gate), and a slice by its clock pin. The target is a high percentile of
# the sinks' latencies at the slow corner, so that a few late sinks do not
# set it. Sinks later than the target are left as they are.

# Sink groups of a clock: {pin_name {latency_slow ps latency_fast ps count n}}
proc clock_sink_groups {clock insertion} {
  lassign [::clock_arrival::measure $clock] name registers means
  if {![dict size $means]} {
    return {}
  }
  set groups {}
  dict for {pin corners} $registers {
    # Keys are the timer's pin objects: a clock gate's CLK pin stands for
    # the registers behind it
    set key $pin
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      set iterm [sta::sta_to_db_pin $other]
      if {$iterm ne "NULL" && [$iterm isOutputSignal] &&
          [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set key [[$other instance] find_pin CLK]
      }
    }
    foreach scene {slow fast} {
      dict set groups $key sum_$scene [expr {([dict exists $groups $key sum_$scene] ? \
        [dict get $groups $key sum_$scene] : 0.0) + 1e12 * [dict get $corners $scene]}]
    }
    dict set groups $key count [expr {[dict exists $groups $key count] ? [dict get $groups $key count] + 1 : 1}]
  }
  set found {}
  dict for {key values} $groups {
    set count [dict get $values count]
    dict set found $key [list slow [expr {[dict get $values sum_slow] / $count}] \
                              fast [expr {[dict get $values sum_fast] / $count}] count $count]
  }
  for {set k 0} {$k < 8} {incr k} {
    set pin [get_pins u_slice$k/$clock]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set entry [list count 1]
    foreach scene {slow fast} {
      set extra [expr {[dict exists $insertion $clock $scene] ? [dict get $insertion $clock $scene] : 0.0}]
      lappend entry $scene [expr {1e12 * [dict get $arrival $name $scene] + $extra}]
    }
    dict set found $pin $entry
  }
  return $found
}

# Latency at the given share of the sinks, weighted by their registers
proc sink_percentile {groups scene share} {
  set pairs {}
  set total 0
  dict for {key values} $groups {
    lappend pairs [list [dict get $values $scene] [dict get $values count]]
    incr total [dict get $values count]
  }
  set seen 0
  foreach pair [lsort -real -index 0 $pairs] {
    incr seen [lindex $pair 1]
    if {$seen >= $share * $total} {
      return [lindex $pair 0]
    }
  }
  return [lindex [lindex [lsort -real -index 0 $pairs] end] 0]
}

proc balance_clock_sinks {clock insertion summary {share 0.9} {rounds 3}} {
  set roots [register_clock_roots]
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set step 20.0
  set added 0
  set out [open $summary a]
  puts $out "== sink balance of $clock (ps, slow corner; target at [expr {int(100 * $share)}]% of the registers)"
  for {set round 1} {$round <= $rounds} {incr round} {
    set groups [clock_sink_groups $clock $insertion]
    if {![dict size $groups]} {
      puts $out "$clock: ideal clock, no balance"
      break
    }
    set target [sink_percentile $groups slow $share]
    set latencies [lmap {key values} $groups {dict get $values slow}]
    puts $out [format "round %d: %d sinks, %.1f to %.1f, target %.1f, step %.1f" $round [dict size $groups] \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $target $step]
    # Sinks by driving net and buffer count
    set chains {}
    dict for {key values} $groups {
      # Rounded in the first round, then rounded down: a sink pushed past
      # the target cannot be brought back
      set need [expr {($target - [dict get $values slow]) / $step}]
      set count [expr {min(8, $round == 1 ? int(round($need)) : int(floor($need)))}]
      if {$count < 1} {
        continue
      }
      set net [[sta::sta_to_db_pin $key] getNet]
      dict lappend chains [list [$net getName] $count] $key
    }
    if {![dict size $chains]} {
      break
    }
    set before_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set inserted 0
    dict for {chain pins} $chains {
      lassign $chain net_name count
      set xs 0.0
      set ys 0.0
      # At the clock pins: a slice's centre lies inside its blockage, and
      # legalizing moved slice 0's chain 155 um to the slice's far edge
      # (run T21, +209 ps at slice 0 after repair)
      foreach name $pins {
        lassign [[sta::sta_to_db_pin $name] getAvgXY] found x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
      }
      set x [expr {$xs / [llength $pins] / $dbu}]
      set y [expr {$ys / [llength $pins] / $dbu}]
      set master [expr {[llength $pins] > 12 ? "BUFx12f" : ([llength $pins] > 4 ? "BUFx8" : "BUFx4f")}]
      for {set i 0} {$i < $count} {incr i} {
        set buffer [insert_buffer -buffer_cell ${master}_ASAP7_75t_$::first_tag -load_pins $pins \
          -location [list $x $y] -buffer_name skew_${clock}_$added -net_name skew_${clock}_net_$added]
        [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
        incr added
        incr inserted
      }
    }
    estimate_parasitics_for_balance
    # Delay per buffer, from the sinks that got buffers this round
    set moved 0.0
    set buffers 0
    set after [clock_sink_groups $clock $insertion]
    dict for {chain pins} $chains {
      lassign $chain net_name count
      foreach name $pins {
        if {[dict exists $after $name]} {
          set moved [expr {$moved + [dict get $after $name slow] - [dict get $groups $name slow]}]
          incr buffers $count
        }
      }
    }
    if {$buffers > 0 && $moved > 0} {
      set step [expr {max(8.0, $moved / $buffers)}]
    }
    puts $out [format "round %d: %d buffers in %d chains" $round $inserted [dict size $chains]]
  }
  set groups [clock_sink_groups $clock $insertion]
  if {[dict size $groups]} {
    foreach scene {slow fast} {
      set latencies [lmap {key values} $groups {dict get $values $scene}]
      set middle [sink_percentile $groups $scene 0.5]
      set outside [llength [lmap value $latencies {expr {abs($value - $middle) > 29.4 ? 1 : [continue]}}]]
      puts $out [format "after: %s %.1f to %.1f (10%% %.1f, 50%% %.1f, 90%% %.1f; %d sinks beyond 29.4 ps of the median)" \
        $scene [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
        [sink_percentile $groups $scene 0.1] $middle [sink_percentile $groups $scene 0.9] $outside]
    }
  }
  close $out
  check_clock_roots $roots $summary "the sink balance of $clock"
  utl::info FLW 72 "$clock: $added buffers in front of early sinks"
  return $added
}

# Placement estimate, or where routed parasitics were read, the kit's
# extraction is not repeated: only the new nets then lack wires, which
# makes them look faster, never slower.
proc estimate_parasitics_for_balance {} {
  if {![info exists ::balance_routed] || !$::balance_routed} {
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Clock roots
# ----------------------------------------------------------------------------
# The root of a clock net is the first driver above it that is not a
# buffer: a clock gate's output, or the clock port. A register or clock
# gate moved to a net of another root loses or gains an enable, which
# changes what it stores. Run T28's sign-off equiv check found 314 top
# registers whose next state differed from the synthesized netlist,
# g_stage[1].reset_stage among them hung on slice 1's gated beat clock by
# the late sink step below, which then chose among every leaf of the clock.

# Root of a clock net (odb), memoized in ::clock_root_memo
proc clock_root_of_net {net} {
  set name [$net getName]
  if {[info exists ::clock_root_memo($name)]} {
    return $::clock_root_memo($name)
  }
  set root ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set input [$inst findITerm A]
    if {[string match BUF* [[$inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
      set root [clock_root_of_net [$input getNet]]
    } else {
      set root "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    break
  }
  if {$root eq ""} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    set root [expr {[llength $ports] ? "port [lindex $ports 0]" : "undriven $name"}]
  }
  set ::clock_root_memo($name) $root
  return $root
}

# Clock root of every register, clock gate and slice clock pin:
# {instance/pin root}
proc register_clock_roots {} {
  array unset ::clock_root_memo
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set pins {}
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match -nocase *clk [[$iterm getMTerm] getName]]} {
          lappend pins $iterm
        }
      }
    } elseif {[regexp {^(DFF|SDF|ICG)} [$master getName]]} {
      set iterm [$inst findITerm CLK]
      if {$iterm ne "NULL"} {
        lappend pins $iterm
      }
    }
    foreach iterm $pins {
      set net [$iterm getNet]
      dict set roots "[$inst getName]/[[$iterm getMTerm] getName]" \
        [expr {$net eq "NULL" ? "unconnected" : [clock_root_of_net $net]}]
    }
  }
  array unset ::clock_root_memo
  return $roots
}

# Fails the stage where a clock pin's root differs from `before`'s
proc check_clock_roots {before summary stage} {
  set after [register_clock_roots]
  set changed {}
  dict for {pin root} $before {
    set now [expr {[dict exists $after $pin] ? [dict get $after $pin] : "removed"}]
    if {$now ne $root} {
      lappend changed "$pin: $root -> $now"
    }
  }
  set out [open $summary a]
  puts $out "== clock roots: [llength $changed] of [dict size $before] clock pins changed root in $stage"
  foreach line [lrange $changed 0 19] {
    puts $out "  $line"
  }
  close $out
  if {[llength $changed]} {
    utl::error FLW 76 "$stage moved [llength $changed] clock pins to another clock root, first [lindex $changed 0]"
  }
  utl::info FLW 77 "$stage: the [dict size $before] clock pins of registers, clock gates and slices keep their clock roots"
}

# ----------------------------------------------------------------------------
# Late sinks
# ----------------------------------------------------------------------------
# The tree builder splits the sinks as if the L were its bounding box, so a
# few registers near the inner corner hang on branches from the far end of
# a leg, behind repair buffers 100 to 220 um apart (run T20: 122.3 ps of
# clock slew at TT on 19 pins, port registers up to 97 ps late). Each
# register that arrives late or sits far from its driver is moved to the
# nearest leaf buffer below the same clock root (the same clock gate, or
# none) whose output arrives near the registers' median, and buffers left
# without loads are removed.

# Leaf drivers of a clock: {driver pin {net x y arrival loads}}, positions in um
proc clock_leaf_drivers {registers dbu} {
  set leaves {}
  dict for {pin corners} $registers {
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
      set iterm [sta::sta_to_db_pin $other]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {![dict exists $leaves $other]} {
        lassign [$iterm getAvgXY] found x y
        set arrival [get_property $other arrival_max_rise]
        dict set leaves $other [list net [$iterm getNet] x [expr {$x / $dbu}] y [expr {$y / $dbu}] \
          arrival $arrival loads 0 name [$inst getName] root [clock_root_of_net [$iterm getNet]]]
      }
      dict set leaves $other loads [expr {[dict get $leaves $other loads] + 1}]
    }
  }
  return $leaves
}

# Driver pin of a register clock pin, or empty
proc clock_driver_of {pin} {
  foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
    set iterm [sta::sta_to_db_pin $other]
    if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
      return $other
    }
  }
  return ""
}

# Buffers whose output drives nothing, removed until none is left
proc remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL"} {
        lappend dead $inst
        continue
      }
      if {[llength [$net getBTerms]]} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {!$loads} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} {
      break
    }
    foreach inst $dead {
      set output_net [[$inst findITerm Y] getNet]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      if {$output_net ne "NULL" && ![llength [$output_net getITerms]] && ![llength [$output_net getBTerms]]} {
        odb::dbNet_destroy $output_net
      }
      incr removed
    }
  }
  return $removed
}

proc rehook_late_sinks {clock summary {late 25.0} {far 60.0} {reach 45.0} {extra_loads 6}} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  array unset ::clock_root_memo
  lassign [::clock_arrival::measure $clock] name registers means
  if {![dict size $means]} {
    return 0
  }
  set leaves [clock_leaf_drivers $registers $dbu]
  set latencies {}
  dict for {pin corners} $registers {
    lappend latencies [expr {1e12 * [dict get $corners slow]}]
  }
  set median [lindex [lsort -real $latencies] [expr {[llength $latencies] / 2}]]
  # Wire and load of a leaf net, from the leaves' own median step
  set steps {}
  dict for {pin corners} $registers {
    set driver [clock_driver_of $pin]
    if {$driver ne "" && [dict exists $leaves $driver]} {
      lappend steps [expr {1e12 * [dict get $corners slow] - [dict get $leaves $driver arrival]}]
    }
  }
  set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]

  set out [open $summary a]
  puts $out [format "== late sinks of %s (slow corner): median %.1f ps, leaf net step %.1f ps, %d leaf drivers" \
    $clock $median $step [dict size $leaves]]
  set moved 0
  set kept 0
  set moves {}
  set added {}
  dict for {pin corners} $registers {
    set latency [expr {1e12 * [dict get $corners slow]}]
    set driver [clock_driver_of $pin]
    if {$driver eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
    set distance [expr {abs($x - $dx / $dbu) + abs($y - $dy / $dbu)}]
    if {$latency - $median <= $late && $distance <= $far} {
      continue
    }
    # Nearest leaf below the same root whose estimate lies closest to the
    # median
    set root [clock_root_of_net [$iterm getNet]]
    set best ""
    set best_cost inf
    dict for {leaf values} $leaves {
      if {$leaf eq $driver || [dict get $values root] ne $root} {
        continue
      }
      set reach_um [expr {abs($x - [dict get $values x]) + abs($y - [dict get $values y])}]
      set taken [expr {[dict exists $added $leaf] ? [dict get $added $leaf] : 0}]
      if {$reach_um > $reach || $taken >= $extra_loads} {
        continue
      }
      set estimate [expr {[dict get $values arrival] + $step}]
      set cost [expr {abs($estimate - $median) + 0.5 * $reach_um}]
      if {$cost < $best_cost} {
        set best $leaf
        set best_cost $cost
        set best_estimate $estimate
        set best_reach $reach_um
      }
    }
    if {$best eq "" || abs($best_estimate - $median) >= abs($latency - $median) - 10.0} {
      incr kept
      continue
    }
    $iterm disconnect
    $iterm connect [dict get $leaves $best net]
    dict incr added $best
    incr moved
    lappend moves [list $latency [format "  %-50s %7.1f ps, driver at %5.1f um, to %s at %4.1f um, about %.1f ps" \
      [sta::get_full_name $pin] $latency $distance [dict get $leaves $best name] $best_reach $best_estimate]]
  }
  foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 19] {
    puts $out [lindex $move 1]
  }
  set removed [remove_unloaded_clock_buffers]
  puts $out "$clock: $moved registers moved (latest 20 above), $kept left without a better leaf, $removed buffers without loads removed"
  close $out
  utl::info FLW 73 "$clock: $moved late or far registers moved to nearer leaf buffers, $removed buffers removed"
  return $moved
}

# Sinks still far from their driver once moved, mostly ring_clk registers in
# the elbow whose nearest leaf stood 80 to 130 um away (run T23: 180 ps of
# clock slew at SS), get a buffer of their own at their centre, one for each
# driver and 40 um square.
proc buffer_far_clock_sinks {clock summary {far 60.0} {square 40.0}} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [::clock_arrival::measure $clock] name registers means
  set pins [dict keys $registers]
  for {set k 0} {$k < 8} {incr k} {
    lappend pins [get_pins u_slice$k/$clock]
  }
  set groups {}
  foreach pin $pins {
    set driver [clock_driver_of $pin]
    if {$driver eq ""} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
    if {(abs($x - $dx) + abs($y - $dy)) / $dbu <= $far} {
      continue
    }
    set cell [list [sta::get_full_name $driver] [expr {int($x / $dbu / $square)}] [expr {int($y / $dbu / $square)}]]
    dict lappend groups $cell $pin
  }
  set out [open $summary a]
  set added 0
  dict for {cell group} $groups {
    set xs 0.0
    set ys 0.0
    foreach pin $group {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set x [expr {$xs / [llength $group] / $dbu}]
    set y [expr {$ys / [llength $group] / $dbu}]
    set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_$::first_tag -load_pins $group \
      -location [list $x $y] -buffer_name far_${clock}_$added -net_name far_${clock}_net_$added]
    [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
    puts $out [format "  %s: %d sinks at %.1f, %.1f um from %s" far_${clock}_$added [llength $group] $x $y [lindex $cell 0]]
    incr added
  }
  puts $out "$clock: $added buffers for sinks over $far um from their driver"
  close $out
  utl::info FLW 74 "$clock: $added buffers for sinks over $far um from their driver"
  return $added
}
