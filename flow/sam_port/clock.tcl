# ============================================================================
# clock.tcl  sam_port clock tree and hold settings
# ============================================================================

# core_clk passes the regional gate at the band edge, so its tree starts
# below u_core_gate and continues below the 68 table gates. p_clk drives the
# FIFO's write side and its eight per-entry gates. The builder balances each
# gated net against the free branch of its clock.

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# SLVT buffers and gates take core_clk from about 340 to about 270 ps at the
# slow corner, to leave the top its 300 ps within the 590 ps limit. They are
# a few hundred cells against the SLVT allowance.
set clock_root_buffer      BUFx16f_ASAP7_75t_SL
set clock_buffers          {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_gate_flavour     SL

# Each of the 64 table entries' gated nets (49 registers spread over most
# of the partition) gets a two-level tree of five root-size buffers, and
# their branch points coincide across entries. In attempt 3 one 9 by 8 um
# patch held 27 BUFx16f and did not route clean. Branches below the small
# gates take BUFx8, which drives 13 registers and a few tens of um easily,
# and the builder adds no dummy loads.
set clock_branch_buffer    BUFx8_ASAP7_75t_SL
set clock_branch_max_sinks 100
set clock_dummy_loads      0

# Leaf clusters of about 20 flops within 20 um keep the clock pins' slew
# near 60 ps at the typical corner.
set clock_cluster_size     20
set clock_cluster_diameter 20

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Flat timing of the top reads the partition's inner hold a few ps worse
# than the partition alone, so hold is repaired with margin.
set hold_margin_ps         10
