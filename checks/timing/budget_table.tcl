# ============================================================================
# budget_table.tcl: port delays of a budget SDC, as a table
# ============================================================================
# Run by tclsh: tclsh budget_table.tcl BUDGET_SDC MODE CORE_PERIOD_PS
# The SDC is read with stand-in commands that record each delay, so the
# table follows the file as written. One line per delay:
#   input|output  max|min  CLOCK  DELAY_PS  DIRECTION_FILTER  PATTERN...

lassign $argv budget_file mode core_period
if {![file readable $budget_file] || $mode eq "" || ![string is double -strict $core_period]} {
  puts stderr "usage: budget_table.tcl BUDGET_SDC MODE CORE_PERIOD_PS"
  exit 2
}
set ::env(MODE) $mode
set ::budget_lines {}

# ----------------------------------------------------------------------------
# Stand-ins
# ----------------------------------------------------------------------------
# A port list is kept as {filter pattern...}, where filter is input, output
# or any.
proc get_ports {args} {
  set filter any
  set patterns {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word eq "-filter"} {
      incr i
      if {![regexp {^direction\s*==\s*(input|output)$} [string trim [lindex $args $i]] -> filter]} {
        error "unknown filter [lindex $args $i]"
      }
    } elseif {[string match -* $word]} {
      error "get_ports option $word is not understood"
    } else {
      lappend patterns {*}$word
    }
  }
  return [list ports $filter {*}$patterns]
}

proc get_clocks {name} {
  return [list clock $name]
}

proc get_property {object property} {
  if {[lindex $object 0] ne "clock" || $property ne "period"} {
    error "get_property $object $property is not understood"
  }
  if {[lindex $object 1] ne "core_clk"} {
    error "only the core_clk period is known here"
  }
  return $::core_period
}

proc at_mean_arrival {clock} {
  return [list -clock $clock]
}

proc record_delay {kind arguments} {
  set clock ""
  set side ""
  set values {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -clock  { incr i; set clock [lindex $arguments $i] }
      -max    { set side max }
      -min    { set side min }
      default {
        if {[string match -* $word]} {
          error "$kind option $word is not understood"
        }
        lappend values $word
      }
    }
  }
  if {[llength $values] != 2 || $clock eq "" || $side eq ""} {
    error "$kind $arguments: expected -clock, -max or -min, a delay and ports"
  }
  lassign $values delay ports
  if {[lindex $ports 0] ne "ports"} {
    error "$kind: the delay is not set on get_ports"
  }
  lappend ::budget_lines [join [list $kind $side $clock $delay {*}[lrange $ports 1 end]] \t]
}

proc set_input_delay {args} {
  record_delay input $args
}

proc set_output_delay {args} {
  record_delay output $args
}

# Only the sign-off helper is sourced, and it is stood in for above
rename source tcl_source
proc source {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    error "the budget file sources $file"
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
if {[catch {tcl_source $budget_file} message]} {
  puts stderr "budget_table: $budget_file: $message"
  exit 1
}
if {![llength $::budget_lines]} {
  puts stderr "budget_table: $budget_file sets no port delay"
  exit 1
}
puts [join $::budget_lines \n]
