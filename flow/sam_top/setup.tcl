# ============================================================================
# setup.tcl  sam_top settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partitions keep their own ORT_DEPTH default, because a hardened copy
# is instantiated without a parameter override.
set synth_period_ps           941
set synth_parameters          {}
set synth_blackboxes          {sam_port fakeregfile_64x64}
set synth_blackbox_parameters {sam_port ORT_DEPTH sam_port INDEX_BITS sam_port q}
set synth_kept_modules        {sam_arbiter sam_xbar_column sam_xbar_pair sam_xbar_merge}
set flop_flavour              LVT
set synth_flavours            {LVT RVT}
set macros                    {fakeregfile_64x64}

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

set partitions                {sam_port}
set partition_views           build/sam_port/views_6_final
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views         $::env(PARTITION_VIEWS)
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set edge_strip                12.0
set column_channel            12.0
set band_height               82.0
set macro_halo                1.0
set pair_channel              10.0
set group_pitch               30.0
set south_pin_layers          {M5 M7}
set west_pin_layers           {M4 M6}
set tap_cell                  TAPCELL_ASAP7_75t_R
set row_min_width             2.0

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers             M2-M7
set clock_layers              M4-M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density             0.60
set setup_margin_ps           0
set max_slvt_share            0.28

# The req_ready outputs come straight from the partitions' port registers.
# At the top the timer counts their budget from the p_clk pin, because no
# top register runs on p_clk, and charges the partition's own insertion to
# the port (run T12: -129.6 ps), where flat timing, counting from the
# registers, passes. Setup repair chased that miss for its whole run (T12's
# global-route repair ended on p1_req_ready), so the flow leaves it out.
set repair_skip_outputs       {p*_req_ready}

# The request inputs count their hold from the port registers inside the
# partitions, whose own hold buffers meet it (flat timing), where the top's
# timer counts from the p_clk pin (run T12: -38.1 ps at the fast corner,
# T16 with no buffers -89.0 ps). Buffers for that count lengthened the
# inputs' long wires (T15: 3,353 of them, flat setup -185.8 ps at the slow
# corner), so the flow's functional hold sessions leave them out.
set hold_skip_inputs          {p*_req_valid p*_req_addr* p*_req_len* p*_req_write p*_req_tag* p*_req_parity}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Placement estimates miss the detours of the crossbar buses, which read
# 170 ps worse on global-route wires with 149 slew misses (run T8), so
# slew and setup are repaired again after global routing.
set route_repair              1

# On T12 the crossbar's worst path read 21 ps worse at sign-off than at
# global route (-191.4 to -212.4 ps), and 69 pins missed the slew limit
# on extracted wires after repair had met it on the estimates.
set route_setup_margin_ps     25
set route_slew_margin         20

# On T12 65% of the crossbar loop's wire ran on M2 and M3, where the plan
# budgets repeated M6 and M7 (runs/sam_top_crossbar.rst). The router lays
# the tenth of nets with the least slack on the upper layers first.
set route_critical_nets       10

# The queue cluster's extra M7 strap pairs (pdn.tcl), one every 1.8 um
# over the cluster's columns for the die's full height, leave 0.616 um
# between pairs, and a signal wire keeps 72 nm from a strap (the layer's
# spacing to wide metal), so the detailed router has 14 of the 53 M7
# tracks in 3.42 um there. The global router counts the tracks that no
# strap covers, about 20, less the tenth held back on every layer. On
# T28's guides the M7 wires crossing u_port2 at x 211.6 to 221.8 um and
# u_port4 at 235.5 to 242.3 um asked for 11 to 17 tracks in each 3.42 um,
# and the routes of T20, T22, T27 and T28 kept violations on M7 over
# u_port2 between x 204 and 218 um after their last passes (T28 after its
# twelfth). M7 is held back by 37% instead of 10%, which leaves the
# global router about 12.6 tracks in 3.42 um there. The share is the
# layer's, not the columns' alone: a region adjustment over the columns
# (set_global_routing_region_adjustment) wrapped the capacity of an edge
# with no free track to 65,533 (GRT-0114). M7 carried 7.1% of its
# capacity on T28's global route, so the share costs it little elsewhere.
set route_adjustments         {M2 0.25 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.37}

# The ECO sizes for setup by threshold swaps alone, which keep every wire.
# On T12's routed top, sizing that changed outlines rerouted 2,658 nets,
# and the crossbar's rerouted wires took its worst path from -212 to
# -507 ps (run T13e).
set eco_setup_moves           vt_swap

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 32 and 33 on core_clk, 34 on cfg_clk behind the divider, 35 on
# mem_clk. core_clk and cfg_clk are timed together, so their paths are no
# crossings.
set scan_chain_args  {-chains {core_clk {32 33} cfg_clk {34} mem_clk {35}} -generated cfg_clk -related {{core_clk cfg_clk}} -input_buffer BUFx2_ASAP7_75t_R}

# The channel credits are no scan ports, and the shift sessions leave them
# alone. In shift they count from a quarter period after the mean scan_clk
# arrival (the tester's mid-cycle drive), which covers the queue cluster's
# later capture. While the earliest arrival was 0 the shift sessions
# buffered these nets (shift_hold_inputs), and on T17 four such buffers on
# each credit net cost func setup 111.8 ps at the slow corner.
