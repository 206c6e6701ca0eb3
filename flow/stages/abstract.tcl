# ============================================================================
# abstract.tcl  partition LEF and timing view at one corner
# ============================================================================

set block     $::env(BLOCK)
set build_dir $::env(BUILD_DIR)

source flow/$block/setup.tcl
source flow/common/platform.tcl

read_db $build_dir/3_place.odb
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl
estimate_parasitics -placement

set corner [lindex $corners 0]
file mkdir $build_dir/views
write_timing_model -scene $corner -library_name ${block}_$corner -cell_name $block \
  $build_dir/views/${block}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$block.lef
}
