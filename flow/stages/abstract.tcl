# ============================================================================
# abstract.tcl  partition LEF and timing view at one corner
# ============================================================================

set block     $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set stage     $::env(ABSTRACT_STAGE)

source flow/$block/setup.tcl
source flow/common/platform.tcl

read_db $build_dir/$stage.odb
source flow/common/parasitics.tcl

# Routed views take extracted wires, earlier ones the placement estimate.
if {[grt::have_detailed_route [ord::get_db_block]]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# A view from a built tree has propagated clocks and budgets from its mean
# arrival.
if {$stage ne "3_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

set corner [lindex $corners 0]
file mkdir $build_dir/views
write_timing_model -scene $corner -library_name ${block}_$corner -cell_name $block \
  $build_dir/views/${block}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$block.lef
}
