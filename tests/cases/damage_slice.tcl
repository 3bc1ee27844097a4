# ============================================================================
# damage_slice.tcl: one fault planted in a placed slice copy
# ============================================================================

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance of $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Scan flop driving a net, or none
proc scan_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Scan flops whose scan input is on a net
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [$iterm getInst]
    }
  }
  if {![llength $found]} {
    error "no scan input on [$net getName]"
  }
  return $found
}

# Buffer beside a scan port
proc port_cell {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no connected port $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no buffer on $name"
}

# The macros are FIRM, which odb refuses to move or turn, so a macro is
# set PLACED for the change and FIRM again after it.
switch $::env(FAULT) {
  bank_overlap {
    # Second bank onto the first
    lassign [instances_of fakeram_256x128] first second
    $second setPlacementStatus PLACED
    $second setLocation {*}[$first getLocation]
    $second setPlacementStatus FIRM
    puts "[$second getName] moved onto [$first getName]"
  }

  table_r90 {
    # Link table turned by 90 degrees
    set table [lindex [instances_of fakeram7_256x32] 0]
    $table setPlacementStatus PLACED
    $table setOrient R90
    $table setPlacementStatus FIRM
    puts "[$table getName] turned to [$table getOrient]"
  }

  vdd_open {
    # One scan flop's VDD pin off its net
    set flop [lindex [instances_of SDFH*] 0]
    [$flop findITerm VDD] disconnect
    puts "[$flop getName]/VDD disconnected"
  }

  pin_edge {
    # egr_valid from the south edge to the north edge, on its own layer
    set bterm [$block findBTerm egr_valid]
    set bpin  [lindex [$bterm getBPins] 0]
    set shape [lindex [$bpin getBoxes] 0]
    set layer [$shape getTechLayer]
    set x0 [$shape xMin]
    set x1 [$shape xMax]
    set height [$shape getDY]
    set north [[$block getDieArea] yMax]
    odb::dbBPin_destroy $bpin

    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 [expr {$north - $height}] $x1 $north
    $bpin setPlacementStatus PLACED
    puts "egr_valid moved to the north edge at x $x0"
  }

  chain_cut {
    # First flop by name whose scan input follows another flop, taken off it
    set cut ""
    foreach flop [instances_of SDFH*] {
      if {[scan_driver [[$flop findITerm SI] getNet]] ne ""} {
        set cut $flop
        break
      }
    }
    if {$cut eq ""} {
      error "no scan flop follows another"
    }
    [$cut findITerm SI] disconnect
    puts "[$cut getName]/SI disconnected"
  }

  chains_joined {
    # Chain 3's last flop feeds chain 4's first, and scan_out[3] is left open
    set out_buffer [port_cell "scan_out\[3\]"]
    set last [scan_driver [[$out_buffer findITerm A] getNet]]
    set in_buffer [port_cell "scan_in\[4\]"]
    set first [lindex [scan_loads [[$in_buffer findITerm Y] getNet]] 0]
    [$out_buffer findITerm A] disconnect
    [$first findITerm SI] disconnect
    [$first findITerm SI] connect [[$last findITerm QN] getNet]
    puts "[$last getName] feeds [$first getName], scan_out\[3\] open"
  }

  chain_clock {
    # First flop of chain 0 clocked by ring_clk
    set in_buffer [port_cell "scan_in\[0\]"]
    set first [lindex [scan_loads [[$in_buffer findITerm Y] getNet]] 0]
    set ring [[$block findBTerm ring_clk] getNet]
    [$first findITerm CLK] disconnect
    [$first findITerm CLK] connect $ring
    puts "[$first getName] clocked by ring_clk"
  }

  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_db $::env(FAULT_DB)
