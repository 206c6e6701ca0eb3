# ============================================================================
# 2_floorplan.tcl  netlist to floorplan with pins, taps and grid
# ============================================================================

set block     $::env(BLOCK)
set build_dir $::env(BUILD_DIR)

source flow/$block/setup.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl

read_verilog $build_dir/1_synth.v
link_design $block
read_sdc $::env(SDC_FILE)
source flow/common/parasitics.tcl

# Scan flops replace plain flops first, so that the die is sized for them.
if {[info exists scan_chain_args]} {
  source flow/common/scan.tcl
  scan_replace scan_en
}

source flow/$block/floorplan.tcl

source flow/$block/pdn.tcl

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

write_db $build_dir/2_floorplan.odb
write_stage_reports 2_floorplan
