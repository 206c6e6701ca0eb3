# ============================================================================
# setup.tcl  sam_port settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_period_ps  941
set synth_parameters [list ORT_DEPTH $::env(ORT_DEPTH)]
set synth_blackboxes {fakeregfile_64x64}
set flop_flavour     LVT
set synth_flavours   {LVT RVT}
set macros           {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization      0.58
# The top is 2:1 when 12 + 4 W + 3 x 12 + 12 = 2 (12 + 2 H + 82), so the
# partition's outline must be 32 um wider than it is tall.
set outline_excess   32.0
set core_margin      1.08
set north_layers     {M3 M5}
set side_layer       M4
set north_pin_pitch  0.144
set tap_cell         TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers    M2-M5
set clock_layers     M4-M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A target just above the placed utilization spreads the cells evenly. At
# 0.70 they bunched, left the lower corners empty, and detailed routing on
# M2 to M5 ended its first pass with 46,613 violations.
set place_density    0.62
set setup_margin_ps  0
set max_slvt_share   0.28

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Tracks held back on M3 to M5 for detailed routing's detours
set route_adjustment 0.15

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 2 on core_clk, 3 on p_clk, as the scan ports are numbered
set scan_chain_args  {-chains {core_clk {0 1 2} p_clk {3}}}
