# ============================================================================
# parasitics.tcl  layer and wire RC for placement estimates
# ============================================================================

source $platform_dir/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, an average over thin
# layers. The tree is routed on M5 (19 ohm/um), so estimate it there.
set_wire_rc -clock -layer M5
