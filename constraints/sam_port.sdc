# ============================================================================
# sam_port.sdc  port partition constraints, func and shift modes
# ============================================================================

# Times in ps, loads in fF. Sign-off sets SIGNOFF_MODE, and a flow that
# leaves it unset gets the functional mode.
if {[info exists ::SIGNOFF_MODE]} {
  set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
} else {
  set timing_mode func
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$timing_mode eq "func"} {
  create_clock -name core_clk -period 941 [get_ports core_clk]
  create_clock -name p_clk    -period 941 [get_ports p_clk]
} else {
  # The top's clock muxes put scan_clk on both clock pins in shift.
  create_clock -name scan_clk -period 10000 [get_ports {core_clk p_clk}]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Functional use holds both test controls low.
if {$timing_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Shift holds the reset synchronizers released and shifts every chain.
if {$timing_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

# Timing views are written without a driver on the clock ports, because
# write_timing_model would add its delay to every arc of the view.
if {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Host port
# ----------------------------------------------------------------------------

set host_inputs  [get_ports {req_valid req_addr* req_len* req_write req_tag* req_parity}]
set host_outputs [get_ports req_ready]

# The top's 420 ps plus 230 ps for its route from the south pins to this
# partition's east edge, which this budget leaves free.
if {$timing_mode eq "func"} {
  set outside [at_mean_arrival p_clk]
  set_input_delay  {*}$outside -max 650 $host_inputs
  set_input_delay  {*}$outside -min 0   $host_inputs
  set_output_delay {*}$outside -max 650 $host_outputs
  set_output_delay {*}$outside -min 0   $host_outputs
}

# ----------------------------------------------------------------------------
# Band side
# ----------------------------------------------------------------------------

set slot_inputs  [get_ports slot_grant*]
set slot_outputs [get_ports {slot_valid* slot_cmd*}]
set bus_inputs   [get_ports {cfg_* port_id*}]
set bus_outputs  [get_ports stat_*]

# The one-cycle arbitration loop leaves this partition 250 ps after a grant
# arrives and 150 ps before a slot must leave.
if {$timing_mode eq "func"} {
  set outside [at_mean_arrival core_clk]
  set_input_delay  {*}$outside -max 663 $slot_inputs
  set_input_delay  {*}$outside -min 0   $slot_inputs
  set_output_delay {*}$outside -max 763 $slot_outputs
  set_output_delay {*}$outside -min 0   $slot_outputs
}

# The register bus crosses up to 440 um of the band from the register file,
# register to register. Status keeps the slots' output share.
if {$timing_mode eq "func"} {
  set outside [at_mean_arrival core_clk]
  set_input_delay  {*}$outside -max 450 $bus_inputs
  set_input_delay  {*}$outside -min 0   $bus_inputs
  set_output_delay {*}$outside -max 763 $bus_outputs
  set_output_delay {*}$outside -min 0   $bus_outputs
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 2 hold core_clk registers and chain 3 p_clk registers. With
# scan_en at 0 the chain ends carry nothing, so each takes half a cycle.
if {$timing_mode eq "func"} {
  set outside [at_mean_arrival core_clk]
  set_input_delay  {*}$outside -max 470 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
  set_input_delay  {*}$outside -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
  set_output_delay {*}$outside -max 470 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
  set_output_delay {*}$outside -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

  set outside [at_mean_arrival p_clk]
  set_input_delay  {*}$outside -max 470 [get_ports {scan_in[3]}]
  set_input_delay  {*}$outside -min 0   [get_ports {scan_in[3]}]
  set_output_delay {*}$outside -max 470 [get_ports {scan_out[3]}]
  set_output_delay {*}$outside -min 0   [get_ports {scan_out[3]}]
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

# The tester drives and strobes every data port at mid-cycle of scan_clk.
if {$timing_mode eq "shift"} {
  set data_inputs  [concat $host_inputs $slot_inputs $bus_inputs [get_ports scan_in*]]
  set data_outputs [concat $host_outputs $slot_outputs $bus_outputs [get_ports scan_out*]]
  set outside [at_mean_arrival scan_clk]
  set_input_delay  {*}$outside -max 5000 $data_inputs
  set_input_delay  {*}$outside -min 0    $data_inputs
  set_output_delay {*}$outside -max 5000 $data_outputs
  set_output_delay {*}$outside -min 0    $data_outputs
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Raw resets reach only the clear pins of reset synchronizers. Assertion is
# asynchronous and release is resynchronized, so each is bounded to one
# period and has no hold check.
set raw_resets [get_ports {core_rst_n p_rst_n}]
set_max_delay 941 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# ----------------------------------------------------------------------------
# Crossings between core_clk and p_clk
# ----------------------------------------------------------------------------

# The port FIFO's Gray pointers and words, the enable and its
# acknowledgement cross through two-stage synchronizers. Each path is
# bounded to one period so that a pointer's bits land within one capture
# cycle, and has no hold check.
if {$timing_mode eq "func"} {
  set_max_delay 941 -ignore_clock_latency -from [get_clocks p_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks p_clk] -to [get_clocks core_clk]
  set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks p_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks p_clk]
}

# In shift both clock pins carry scan_clk, and core_clk's tree is the later
# one, so the crossings into core_clk miss hold. They keep the scan_clk
# period for setup. scripts/check_shift_exceptions proves every endpoint
# below a scan flop that scan_en switches to its scan input in shift.
if {$timing_mode eq "shift"} {
  # Synchronizer first stages capture their scan input in shift, never D.
  # Every one of the five is named: the crossings into p_clk met hold in
  # the partition alone, but flat timing of the top (T18) missed by 2.1 ps
  # at u_enable.u_up_sync's first stage, where scan_clk reaches the
  # partition's p_clk pin 97 ps after its core_clk pin.
  set_false_path -hold -to [get_pins {u_fifo.u_write_sync.stage1*/D u_fifo.u_read_sync.stage1*/D u_enable.u_ack_sync.stage1*/D u_enable.u_on_sync.stage1*/D u_enable.u_up_sync.stage1*/D}]

  # The request register captures its scan input in shift, never a FIFO word
  set_false_path -hold -from [get_cells {u_fifo.g_entry*word*}] -to [get_pins {u_split.request*/D}]
}
