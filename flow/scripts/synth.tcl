# ============================================================================
# synth.tcl: flat Yosys synthesis at the slow corner
# ============================================================================

yosys -import

set design  $::env(DESIGN)
set build   $::env(BUILD_DIR)
set reports $build/reports
set lib_dir $::env(LIB_DIR)
file mkdir $reports $build/objects

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set vt_tags   {LVT L RVT R SLVT SL}
set first_vt  [lindex $::env(VT_LIST) 0]
set first_tag [dict get $vt_tags $first_vt]

set cell_libs {}
foreach vt $::env(VT_LIST) {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${first_vt}_SS_nldm_220123.lib

set macro_libs {}
foreach macro $::env(SRAM_MASTERS) {
  lappend macro_libs $lib_dir/$macro.lib
}
if {[info exists ::env(EXTRA_LIBS)]} {
  lappend macro_libs {*}$::env(EXTRA_LIBS)
}

# Kit cells and macros are black boxes to the front end
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes --blackboxed-module $module
  }
}
read_slang -D SYNTHESIS --top $design {*}$blackboxes {*}$::env(RTL_FILES)
setattr -unset init
# A register whose variable carries (* keep *) in the RTL is a deliberate
# copy of another (one select register per SRAM bank): its flop keeps the
# attribute, so that synthesis does not merge it with its twins.
setattr -set keep 1 a:keep %ci1 t:\$dff t:\$sdff t:\$adff t:\$dffe t:\$sdffe %u %u %u %u %i
hierarchy -check -top $design
# Assertions are simulation checks: removed before any optimization, so that
# their cones shape nothing. Kept through synthesis and removed at its end,
# they left the slice's netlist 73.2 um2 larger (5,459.2 against 5,386.0 um2
# of cells before the scan swap, same RTL).
chformal -remove

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# No adder map and no ABC inside synth: the kit's full and half adders are slow
# at SS, and one ABC pass with the delay script below maps the whole netlist.
synth -flatten -top $design -run :fine
synth -top $design -run fine: -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Register names follow the RTL, which equivalence and scan reports rely on
splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $flop_lib {*}$dont_use
opt
setundef -zero

set constraints [open $build/objects/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$first_tag"
puts $constraints "set_load 3.898"
close $constraints

# ABC maps into the Vt flavours of ABC_VT_LIST (all of them by default)
set abc_vts $::env(VT_LIST)
if {[info exists ::env(ABC_VT_LIST)]} {
  set abc_vts $::env(ABC_VT_LIST)
}
set liberty_args {}
foreach lib $cell_libs {
  if {[regexp {_(S?L?R?VT)_SS_} $lib -> vt] && $vt in $abc_vts} {
    lappend liberty_args -liberty $lib
  }
}
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
if {[info exists ::env(ABC_SCRIPT)]} {
  set abc_script $::env(ABC_SCRIPT)
}
abc -script $abc_script {*}$liberty_args {*}$dont_use \
  -constr $build/objects/abc.constr -D $::env(CLOCK_PERIOD)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$first_tag H -locell TIELOx1_ASAP7_75t_$first_tag L
insbuf -buf BUFx2_ASAP7_75t_$first_tag A Y

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $reports/synth_check.txt check -assert -mapped
set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
