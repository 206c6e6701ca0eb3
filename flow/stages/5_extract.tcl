# ============================================================================
# 5_extract.tcl  parasitics of the ECO's starting database
# ============================================================================

# The ECO reads its parasitics from this session's SPEF. With extraction in
# the ECO's own session, the top's reroute reached 1.2 million violations
# halfway through its first pass.

set block     $::env(BLOCK)
set build_dir $::env(BUILD_DIR)

source flow/$block/setup.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl

if {[llength $corners] != 1} {
  error "5_extract: $corners loaded, where extraction runs with one corner"
}
if {[info exists ::env(ECO_FIRST)] && $::env(ECO_FIRST)} {
  read_db $build_dir/5_route.odb
} else {
  read_db $build_dir/5_eco.odb
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco_[lindex $corners 0]_in.spef
