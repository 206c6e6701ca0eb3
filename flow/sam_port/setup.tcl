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
set frozen_outline   {99.36 66.96}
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
# 0.70 they bunched and left the lower corners empty. One free site beside
# every cell (place_padding 1, at a target of 0.70) gave no fewer
# violations in the first detailed-route pass, so cells are not padded.
set place_padding    0
set place_density    0.62
set setup_margin_ps  0
set max_slvt_share   0.28

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's tracks held back from global routing. In attempt 2
# (0.25 on M2, 0.15 above) global routing filled M3 to 77% and M4 to 50%,
# and M2 and M3 took nine tenths of the violations. A little more is held
# back on M2 and M3 to move demand to M4 and M5. At 0.45 and 0.40 global
# routing could not remove its overflow.
set route_adjustments {M2 0.30 M3 0.20 M4 0.10 M5 0.10}

# Setup is repaired again on global-route wires, which read about 50 ps
# worse than placement on the table's paths (run R4). Before the table's
# gates were spread, every incremental reroute ran eleven overflow rounds.
set route_repair      1

# R6's table paths read 51 ps worse on the route's SPEF than after this
# repair (-8.1 to -59.3 ps), and twelve pins came out 6 ps over the slew
# limit at the fast corner, so the repair aims above both.
set route_setup_margin_ps 55
set route_slew_margin     20

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The shift hold session pads the output ports in front of their port
# buffers. R8 missed output hold on req_ready in shift at the fast corner
# by 6.6 ps after routing, where placement had read +0.7 ps, so the pad
# aims at 25 ps on placement wires; in func the same port has 96 ps of
# setup slack at the slow corner.
set shift_pad_outputs   {req_ready scan_out*}
set shift_pad_margin_ps 25

# Chains 0 to 2 on core_clk, 3 on p_clk, as the scan ports are numbered.
# The scan inputs have no load when buffer_ports runs, so each gets its own
# buffer at stitching. Without it R13's scan_in[3] reached its first
# register bare, which sign-off's port buffer check fails.
set scan_chain_args  {-chains {core_clk {0 1 2} p_clk {3}} -input_buffer BUFx2_ASAP7_75t_R}
