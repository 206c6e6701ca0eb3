# ============================================================================
# 4_hold.tcl  hold repair on the built tree, one corner loaded
# ============================================================================

set block     $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)

source flow/$block/setup.tcl
source flow/$block/clock.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl

if {[llength $corners] != 1} {
  error "4_hold: $corners loaded, where hold is repaired with one corner"
}
set corner [lindex $corners 0]

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source flow/common/parasitics.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
apply_placement_padding

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

set shift_session [expr {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "shift"}]

# The test controls are left free, as in 4_cts.tcl, so that the scan shift
# paths get hold buffers too.
if {!$shift_session} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  skip_hold_inputs
} else {
  release_gate_test_enables
}

# In shift every scan port counts from the mean scan_clk arrival over all
# registers, but the core_clk chains capture about 300 ps later, behind the
# core trunk (T10: -202 ps on the scan inputs). A shift session buffers the
# scan ports' own nets, up to the first register or partition pin, and
# nothing else.
if {$shift_session} {
  set scan_nets [scan_port_nets]
  set_dont_touch [get_nets *]
  unset_dont_touch $scan_nets
  puts "4_hold: shift session on [llength $scan_nets] scan port nets"
}

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40

if {$shift_session} {
  unset_dont_touch [get_nets *]
  # A block may pad its output ports in shift, where repair_timing leaves
  # them (shift_pad_outputs, port patterns, to shift_pad_margin_ps).
  if {[info exists shift_pad_outputs]} {
    pad_output_ports [get_ports $shift_pad_outputs] BUFx2_ASAP7_75t_R $shift_pad_margin_ps
  }
}

# A session without the slow corner can't see what its hold buffers cost at
# it, so the slow corner's session repairs setup after hold. It keeps every
# buffer, because the fast corner's hold buffers are among them. A last
# session at the fast corner then mends the few hold paths that this and
# legalization took below the margin.
if {$corner eq "slow" && !$shift_session} {
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -skip_buffer_removal
}

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/reports/4_hold_${corner}_check.rpt

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

if {!$shift_session} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
estimate_parasitics -placement
write_stage_reports 4_hold_[expr {$shift_session ? "shift_" : ""}]$corner

global_connect

write_db $build_dir/4_cts.odb
