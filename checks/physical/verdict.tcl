# ============================================================================
# verdict.tcl: figures, faults and the PASS/FAIL line
# ============================================================================
# A check keeps its lines and faults here and ends through finish. An error
# anywhere in the check is caught by run_check and fails it, so a check
# that cannot run never reads as a pass.

set ::check_lines  {}
set ::check_faults {}

proc figure {text} {
  lappend ::check_lines $text
}

proc fault {text} {
  lappend ::check_faults $text
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is missing"
  }
  return $::env($name)
}

# Reads a database into a block of its own, from a copy taken first,
# because the flow may rewrite the original while the check runs.
proc read_copy {db_file copy_dir} {
  if {![file readable $db_file]} {
    error "cannot read $db_file"
  }
  file mkdir $copy_dir
  set copy $copy_dir/[file tail [file dirname [file normalize $db_file]]]_[file tail $db_file]
  file copy -force $db_file $copy
  set db [odb::dbDatabase_create]
  odb::read_db $db $copy
  file delete $copy
  set block [[$db getChip] getBlock]
  if {$block eq "NULL"} {
    error "$db_file holds no block"
  }
  return $block
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc finish {name header} {
  set report_file [setting REPORT]
  file mkdir [file dirname $report_file]
  set verdict [expr {[llength $::check_faults] ? "FAIL" : "PASS"}]
  set out [open $report_file w]
  puts $out "$name: $verdict"
  puts $out ""
  puts $out $header
  puts $out ""
  puts $out [join $::check_lines \n]
  puts $out ""
  puts $out "[llength $::check_faults] faults"
  foreach text $::check_faults {
    puts $out "  $text"
  }
  close $out

  # The log shows at most three faults of a kind (the text without its
  # numbers and indices), so that one kind cannot hide the others
  puts [join $::check_lines \n]
  set shown 0
  set kinds {}
  foreach text $::check_faults {
    regsub -all {\[[^]]*\]|[0-9.]+} $text {#} kind
    if {[dict exists $kinds $kind] && [dict get $kinds $kind] >= 3} {
      continue
    }
    dict incr kinds $kind
    puts "  fault: $text"
    incr shown
    if {$shown >= 20} {
      break
    }
  }
  if {[llength $::check_faults] > $shown} {
    puts "  ... [expr {[llength $::check_faults] - $shown}] more in $report_file"
  }
  puts "$verdict $name ([llength $::check_faults] faults, report $report_file)"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "FAIL $name: cannot run: $message"
    if {[info exists ::env(REPORT)]} {
      file mkdir [file dirname $::env(REPORT)]
      set out [open $::env(REPORT) w]
      puts $out "$name: FAIL\n\ncannot run: $message\n\n$::errorInfo"
      close $out
    }
    exit 2
  }
}
