# ============================================================================
# synth.tcl  Yosys synthesis to ASAP7 cells
# ============================================================================

yosys -import

set block     $::env(BLOCK)
set build_dir $::env(BUILD_DIR)

source flow/common/libraries.tcl
source flow/$block/setup.tcl

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

foreach file [liberty_files slow] {
  read_liberty -lib $file
}
foreach macro $macros {
  read_liberty -lib $lib_dir/$macro.lib
}

set slang_args [list -D SYNTHESIS --top $block]
foreach {name value} $synth_parameters {
  lappend slang_args -G $name=$value
}
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
if {![info exists synth_kept_modules]} {
  set synth_kept_modules {}
}
if {[llength $synth_kept_modules] > 0} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

hierarchy -check -top $block

# Kept modules are flattened only after ABC, so that each of their cells
# carries the name of the instance it came from. The reader makes one copy
# of a module for each instance, named after the module and the instance.
foreach module $synth_kept_modules {
  setattr -mod -set keep_hierarchy 1 $module$*
}
synth -top $block -flatten -noabc
opt -purge

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# Name every register cell after the wire it drives before mapping, so that
# scan stitching, timing exceptions and the netlist checks can find it.
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# DFFASRHQNx1 stays available only for the reset synchronizers, which are
# kept off the scan chains.
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${flop_flavour}_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set abc_constraints $build_dir/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.898"
close $channel

# SLVT is left to timing repair, which spends it on failing paths only.
# Mapped by ABC, it took 41% of the cells against a limit of 28%.
set liberty_args {}
foreach file [liberty_files slow $synth_flavours] {
  if {![string match *_SEQ_* $file]} {
    lappend liberty_args -liberty $file
  }
}
abc -D $synth_period_ps -constr $abc_constraints {*}$liberty_args {*}$dont_use_args

if {[llength $synth_kept_modules] > 0} {
  foreach module $synth_kept_modules {
    setattr -mod -unset keep_hierarchy $module$*
    yosys rename -enumerate -pattern n% $module$*
  }
  flatten
  opt_clean -purge
}

# OpenSTA reads no parameters on an instance, so black boxes lose theirs.
if {[info exists synth_blackbox_parameters]} {
  foreach {module parameter} $synth_blackbox_parameters {
    setparam -unset $parameter t:$module
  }
}

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

set stat_args {}
foreach file [liberty_files slow] {
  lappend stat_args -liberty $file
}
foreach macro $macros {
  lappend stat_args -liberty $lib_dir/$macro.lib
}
tee -o $build_dir/reports/1_synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
