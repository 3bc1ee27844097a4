# ============================================================================
# flat_timing.tcl: both levels flat, one mode and corner
# ============================================================================
# Run by sta. Any error ends the session with exit status 1, and the last
# line of summary.txt is written only when every report is complete.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is missing"
  }
  return $::env($name)
}

proc existing {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# ps with one decimal; INF and -INF stand for an untimed pin
proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

proc level_of {name} {
  if {[regexp {^(u_slice\d+)/} $name -> slice]} {
    return $slice
  }
  return top
}

proc run {} {
  set mode     [setting MODE]
  set corner   [setting CORNER]
  set clocks   [setting CLOCKS]
  set out_dir  [setting OUT_DIR]
  set lib_dir  [setting LIB_DIR]
  set top_netlist   [existing [setting TOP_NETLIST]]
  set slice_netlist [existing [setting SLICE_NETLIST]]
  set top_spef      [setting TOP_SPEF]
  set slice_spef    [setting SLICE_SPEF]
  if {$corner ni {SS FF}} {
    error "corner $corner is neither SS nor FF"
  }
  if {$clocks ni {propagated ideal}} {
    error "clocks must be propagated or ideal, not $clocks"
  }
  file mkdir $out_dir
  set started [clock seconds]

  # --------------------------------------------------------------------------
  # Views and netlists
  # --------------------------------------------------------------------------
  suppress_msg 1212
  foreach vt [setting VT_LIST] {
    read_liberty [existing $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz]
    read_liberty [existing $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz]
    read_liberty [existing $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
    read_liberty [existing $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz]
    read_liberty [existing $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  # The SRAMs have a typical view only, read at both corners
  foreach macro [setting SRAM_MASTERS] {
    read_liberty [existing $lib_dir/$macro.lib]
  }

  # The slice's Liberty view is never read, so every u_slice instance links
  # to the slice's own netlist.
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design [setting TOP_MODULE]

  set slice_module [setting SLICE_MODULE]
  set slices {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $slice_module} {
      lappend slices [get_full_name $inst]
    }
  }
  set slices [lsort -dictionary $slices]
  if {[llength $slices] != 8} {
    error "expected 8 instances of $slice_module, found [llength $slices]: $slices"
  }

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------
  if {$top_spef eq "none" && $slice_spef eq "none"} {
    set wires "none (lumped pin loads only)"
  } elseif {$top_spef eq "none" || $slice_spef eq "none"} {
    error "SPEF given for one level only"
  } else {
    read_spef [existing $top_spef]
    foreach slice $slices {
      read_spef -path $slice [existing $slice_spef]
    }
    set wires [setting WIRES]
  }

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------
  # The top SDC reads MODE. A built tree is timed propagated: the SDC's port
  # budgets then count from the mean arrival over every flat register.
  set ::env(MODE) $mode
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  foreach sdc [setting SDC_FILES] {
    read_sdc [existing $sdc]
  }
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  # OpenSTA passes no rising clock edge through an ICG whose test enable is
  # held at 1, which would leave every gated register untimed in shift. The
  # test enables are therefore set to an unknown value there, so that the
  # clock passes as it does in silicon with the gate held open.
  set open_gates 0
  if {$mode eq "shift"} {
    set gates [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
    set test_enables [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
    if {[llength $test_enables]} {
      set_logic_dc $test_enables
    }
    set open_gates [llength $test_enables]
  }

  set extra_sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : {}}]
  foreach sdc $extra_sdc {
    read_sdc [existing $sdc]
  }

  # --------------------------------------------------------------------------
  # Annotation
  # --------------------------------------------------------------------------
  # The timer joins each boundary net's two halves, the top's and the
  # slice's, at the slice pin. A driver without parasitics counts only where
  # its net has loads: unused SRAM outputs and reserved port bits have none.
  set unannotated 0
  set unannotated_loaded {}
  if {$top_spef ne "none"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set parsed 0
    foreach line [split $annotation \n] {
      if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
        incr unannotated $count
        incr parsed
      } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        # A port's net carries the port's name
        set object [get_pins -quiet $name]
        if {$object ne ""} {
          set net [get_nets -quiet -of_objects $object]
        } elseif {[get_ports -quiet $name] ne ""} {
          set net [get_nets -quiet $name]
        } else {
          error "report_parasitic_annotation names $name, which is neither a pin nor a port"
        }
        if {$net eq ""} {
          continue
        }
        foreach pin [get_pins -quiet -of_objects $net] {
          if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend unannotated_loaded $name
            break
          }
        }
      } elseif {[string trim $line] ne ""} {
        error "unparsed line of report_parasitic_annotation: $line"
      }
    }
    if {$parsed != 2} {
      error "report_parasitic_annotation gave no driver counts"
    }
    set annotation_file [open $out_dir/unannotated.txt w]
    puts $annotation_file [join $unannotated_loaded \n]
    close $annotation_file
  }

  # --------------------------------------------------------------------------
  # Whole design
  # --------------------------------------------------------------------------
  set setup_wns [ps [expr {1e12 * [sta::worst_slack_cmd max]}]]
  set setup_tns [ps [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
  set hold_wns  [ps [expr {1e12 * [sta::worst_slack_cmd min]}]]
  set hold_tns  [ps [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
  set setup_failing [llength [find_timing_paths -path_delay max -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]]
  set hold_failing [llength [find_timing_paths -path_delay min -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]]

  set paths [open $out_dir/worst_paths.txt w]
  puts $paths "== worst setup path"
  close $paths
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 >> $out_dir/worst_paths.txt
  set paths [open $out_dir/worst_paths.txt a]
  puts $paths "== worst hold path"
  close $paths
  report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 >> $out_dir/worst_paths.txt

  # --------------------------------------------------------------------------
  # Paths across the slice boundary
  # --------------------------------------------------------------------------
  set boundary_pins {}
  foreach slice $slices {
    dict set boundary_pins $slice [get_pins $slice/*]
  }
  set all_boundary [concat {*}[dict values $boundary_pins]]

  set crossing [open $out_dir/crossing.tsv w]
  puts $crossing "check\tslice\tslack_ps\tstartpoint\tendpoint"
  foreach slice $slices {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -through [dict get $boundary_pins $slice] -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        error "no $check path crosses the boundary of $slice"
      }
      set end [lindex $ends 0]
      puts $crossing [join [list $check $slice [ps [get_property $end slack]] \
        [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]] \t]
    }
  }
  close $crossing

  report_checks -through $all_boundary -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out_dir/crossing_setup.txt
  report_checks -through $all_boundary -path_delay min -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out_dir/crossing_hold.txt

  # --------------------------------------------------------------------------
  # Slice ports in each placed context
  # --------------------------------------------------------------------------
  # A port is timed at the slice side of its net: an input at its loads
  # inside the slice (the port buffer), an output at its driver inside the
  # slice. The short stub from the pin to that buffer counts against the top.
  set ports [open $out_dir/ports.tsv w]
  puts $ports "slice\tport\tdirection\tinner_pin\tdriver_cell\tarrival_max\tarrival_min\trequired_max\trequired_min"
  foreach slice $slices {
    foreach hpin [dict get $boundary_pins $slice] {
      set port [string range [get_full_name $hpin] [string length $slice/] end]
      set direction [get_property $hpin direction]
      set inner {}
      set driver_cell none
      set inner_net [get_nets -quiet $slice/$port]
      if {$inner_net ne ""} {
        foreach pin [get_pins -of_objects $inner_net] {
          if {[get_property $pin is_hierarchical]} {
            continue
          }
          set pin_direction [get_property $pin direction]
          if {$direction eq "input" && $pin_direction eq "input"} {
            lappend inner $pin
          } elseif {$direction eq "output" && $pin_direction eq "output"} {
            lappend inner $pin
            set driver_cell [get_property [get_cells -of_objects $pin] ref_name]
          }
        }
      }
      if {![llength $inner]} {
        puts $ports [join [list $slice $port $direction none $driver_cell none none none none] \t]
        continue
      }

      set arrival_max none
      set arrival_min none
      set required_max none
      set required_min none
      foreach pin $inner {
        foreach rf {rise fall} {
          set late  [ps [get_property $pin arrival_max_$rf]]
          set early [ps [get_property $pin arrival_min_$rf]]
          if {$late ne "none"} {
            set arrival_max [expr {$arrival_max eq "none" ? $late : max($arrival_max, $late)}]
          }
          if {$early ne "none"} {
            set arrival_min [expr {$arrival_min eq "none" ? $early : min($arrival_min, $early)}]
          }
          if {$direction ne "output"} {
            continue
          }
          # Required times from the slack of the same transition
          set setup_slack [ps [get_property $pin slack_max_$rf]]
          set hold_slack  [ps [get_property $pin slack_min_$rf]]
          if {$late ne "none" && $setup_slack ne "none"} {
            set required [expr {$late + $setup_slack}]
            set required_max [expr {$required_max eq "none" ? $required : min($required_max, $required)}]
          }
          if {$early ne "none" && $hold_slack ne "none"} {
            set required [expr {$early - $hold_slack}]
            set required_min [expr {$required_min eq "none" ? $required : max($required_min, $required)}]
          }
        }
      }
      puts $ports [join [list $slice $port $direction [get_full_name [lindex $inner 0]] $driver_cell \
        $arrival_max $arrival_min $required_max $required_min] \t]
    }
  }
  close $ports

  # --------------------------------------------------------------------------
  # Clock arrival at every register
  # --------------------------------------------------------------------------
  # The timer keeps the wire delay of an ideal clock's net in the pins'
  # arrivals and uses the ideal latency only in the checks, so arrivals are
  # read only from a propagated clock.
  set registers [open $out_dir/clock_pins.tsv w]
  puts $registers "clock\tlevel\tpin\tcell\tearly\tlate"
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set name [get_full_name $pin]
      if {$clocks eq "ideal"} {
        set early ideal
        set late  ideal
      } else {
        set early [ps [get_property $pin arrival_min_rise]]
        set late  [ps [get_property $pin arrival_max_rise]]
      }
      puts $registers [join [list $clock_name [level_of $name] $name \
        [get_property [get_cells -of_objects $pin] ref_name] $early $late] \t]
    }
  }
  close $registers

  # Registers on each side of every boundary net
  set boundary [open $out_dir/boundary_registers.tsv w]
  puts $boundary "slice\tside\tregister"
  foreach slice $slices {
    set found {}
    foreach hpin [dict get $boundary_pins $slice] {
      set port [string range [get_full_name $hpin] [string length $slice/] end]
      if {$port in {core_clk ring_clk}} {
        continue
      }
      set net [get_nets -quiet $slice/$port]
      if {$net eq ""} {
        continue
      }
      set leaf {}
      foreach pin [get_pins -of_objects $net] {
        if {![get_property $pin is_hierarchical]} {
          lappend leaf $pin
        }
      }
      if {![llength $leaf]} {
        continue
      }
      foreach inst [get_fanin -to $leaf -flat -startpoints_only -only_cells] {
        dict set found [get_full_name $inst] 1
      }
      foreach inst [get_fanout -from $leaf -flat -endpoints_only -only_cells] {
        dict set found [get_full_name $inst] 1
      }
    }
    foreach name [lsort [dict keys $found]] {
      set side [expr {[level_of $name] eq $slice ? "slice" : [level_of $name]}]
      puts $boundary [join [list $slice $side $name] \t]
    }
  }
  close $boundary

  # --------------------------------------------------------------------------
  # Summary
  # --------------------------------------------------------------------------
  set clock_periods {}
  foreach clock [all_clocks] {
    lappend clock_periods "[get_name $clock]=[ps [get_property $clock period]]"
  }
  set summary [open $out_dir/summary.txt w]
  puts $summary "mode            $mode"
  puts $summary "corner          $corner"
  puts $summary "clocks          $clocks"
  puts $summary "periods_ps      $clock_periods"
  puts $summary "wires           $wires"
  puts $summary "top_netlist     [file normalize $top_netlist]"
  puts $summary "slice_netlist   [file normalize $slice_netlist]"
  puts $summary "top_spef        $top_spef"
  puts $summary "slice_spef      $slice_spef"
  puts $summary "open_gates      $open_gates"
  puts $summary "unannotated     $unannotated"
  puts $summary "unannotated_loaded [llength $unannotated_loaded]"
  puts $summary "extra_sdc       [expr {[llength $extra_sdc] ? $extra_sdc : "none"}]"
  puts $summary "slices          $slices"
  puts $summary "setup_wns_ps    $setup_wns"
  puts $summary "setup_tns_ps    $setup_tns"
  puts $summary "setup_failing   $setup_failing"
  puts $summary "hold_wns_ps     $hold_wns"
  puts $summary "hold_tns_ps     $hold_tns"
  puts $summary "hold_failing    $hold_failing"
  puts $summary "seconds         [expr {[clock seconds] - $started}]"
  puts $summary "complete        yes"
  close $summary
}

if {[catch run message]} {
  puts stderr "flat_timing: $message"
  puts stderr $::errorInfo
  exit 1
}
exit 0
