# ============================================================================
# sam_top.sdc  block top constraints, func and shift modes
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

set host_ports {0 1 2 3 4 5 6 7}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$timing_mode eq "func"} {
  create_clock -name core_clk -period 941  [get_ports core_clk]
  create_clock -name mem_clk  -period 1000 [get_ports mem_clk]
  foreach port $host_ports {
    create_clock -name p_clk$port -period 941 [get_ports p_clk$port]
  }

  # cfg_clk is defined on the first cell after the divider register, because
  # a generated clock on the register's own output stops the tree builder.
  # Cells on the register's feedback to its own inputs are not candidates.
  # Only a register is the divider: repair names its tie cells after the
  # net they drive.
  set divider [get_cells -quiet {*cfg_clk_divided* *u_cfg_divider.divided_clk*} -filter "ref_name =~ DFF*"]
  if {[llength $divider] != 1} {
    error "sam_top.sdc: [llength $divider] cells match the cfg_clk divider register"
  }
  set loop_cells [get_full_name $divider]
  foreach cell [get_fanin -flat -only_cells -to [get_pins -of_objects $divider -filter "direction == input"]] {
    lappend loop_cells [get_full_name $cell]
  }
  set divider_net [get_nets -of_objects [get_pins -of_objects $divider -filter "direction == output"]]
  set cfg_clk_pins {}
  foreach load [get_pins -of_objects $divider_net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_full_name $cell] ni $loop_cells} {
      lappend cfg_clk_pins [get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  if {[llength $cfg_clk_pins] != 1} {
    error "sam_top.sdc: the divider register drives [llength $cfg_clk_pins] cells besides its feedback"
  }
  set cfg_clk_pin [lindex $cfg_clk_pins 0]
  create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 $cfg_clk_pin

  # The AXI4-Lite master runs on cfg_clk as it leaves the block.
  create_generated_clock -name cfg_clk_out -source $cfg_clk_pin -master_clock cfg_clk \
    -divide_by 1 [get_ports cfg_clk_out]
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]

  # The cfg clock mux passes scan_clk to cfg_clk_out in shift, so the port
  # stays a forwarded clock and the AXI4-Lite ports keep counting from it.
  create_generated_clock -name cfg_clk_out -source [get_ports scan_clk] -master_clock scan_clk \
    -divide_by 1 [get_ports cfg_clk_out]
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

# Shift selects scan_clk at every clock root and shifts every chain.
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

# The queue macro has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Host ports
# ----------------------------------------------------------------------------

if {$timing_mode eq "func"} {
  foreach port $host_ports {
    set outside [at_mean_arrival p_clk$port]
    set requests [get_ports "p${port}_req_valid p${port}_req_addr* p${port}_req_len* p${port}_req_write p${port}_req_tag* p${port}_req_parity"]
    set_input_delay  {*}$outside -max 420 $requests
    set_input_delay  {*}$outside -min 0   $requests
    set_output_delay {*}$outside -max 420 [get_ports p${port}_req_ready]
    set_output_delay {*}$outside -min 0   [get_ports p${port}_req_ready]
  }
}

# ----------------------------------------------------------------------------
# Channel ports
# ----------------------------------------------------------------------------

set channel_outputs [get_ports {ch*_cmd_valid ch*_cmd_data*}]
set channel_inputs  [get_ports ch*_credit]

if {$timing_mode eq "func"} {
  set outside [at_mean_arrival mem_clk]
  set_output_delay {*}$outside -max 400 $channel_outputs
  set_output_delay {*}$outside -min 0   $channel_outputs
  set_input_delay  {*}$outside -max 450 $channel_inputs
  set_input_delay  {*}$outside -min 0   $channel_inputs
}

# ----------------------------------------------------------------------------
# Configuration port
# ----------------------------------------------------------------------------

set cfg_inputs  [get_ports {cfg_awvalid cfg_awaddr* cfg_wvalid cfg_wdata* cfg_wstrb* cfg_bready cfg_arvalid cfg_araddr* cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bvalid cfg_bresp* cfg_arready cfg_rvalid cfg_rdata* cfg_rresp*}]

# Counted from cfg_clk_out at its pin, where the master takes its clock
if {$timing_mode eq "func"} {
  set outside [at_mean_arrival cfg_clk_out]
  set_input_delay  {*}$outside -max 900 $cfg_inputs
  set_input_delay  {*}$outside -min 0   $cfg_inputs
  set_output_delay {*}$outside -max 900 $cfg_outputs
  set_output_delay {*}$outside -min 0   $cfg_outputs
}

# cfg_clk_out carries the master's clock, so no data path ends on it. It
# takes the interface's budget against cfg_clk, since a port's own clock
# can't be its reference, only so that the port is constrained. Its own
# timing is the insertion of cfg_clk.
if {$timing_mode eq "func"} {
  set outside [at_mean_arrival cfg_clk]
  set_output_delay {*}$outside -max 900 [get_ports cfg_clk_out]
  set_output_delay {*}$outside -min 0   [get_ports cfg_clk_out]
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Partition i holds chains 4i to 4i+2 on core_clk and 4i+3 on p_clk<i>. The
# top's own chains are 32 and 33 on core_clk, 34 on cfg_clk and 35 on
# mem_clk. In func nothing outside samples scan_out, and scan_en at 0
# deselects every scan input, so no receiver needs a share of the cycle.
# Each chain end keeps a nominal 100 ps, about a tenth of the cycle, so
# that it stays a bounded endpoint with a hold check, since a budget must be
# above zero. The tester's own budgets are those of shift.
if {$timing_mode eq "func"} {
  set chains [dict create core_clk {32 33} cfg_clk {34} mem_clk {35}]
  foreach port $host_ports {
    dict lappend chains core_clk [expr {4 * $port}] [expr {4 * $port + 1}] [expr {4 * $port + 2}]
    dict set chains p_clk$port [expr {4 * $port + 3}]
  }
  dict for {clock numbers} $chains {
    set inputs  {}
    set outputs {}
    foreach chain $numbers {
      lappend inputs  "scan_in\[$chain\]"
      lappend outputs "scan_out\[$chain\]"
    }
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max 100 [get_ports $inputs]
    set_input_delay  {*}$outside -min 0   [get_ports $inputs]
    set_output_delay {*}$outside -max 100 [get_ports $outputs]
    set_output_delay {*}$outside -min 0   [get_ports $outputs]
  }
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

# The tester drives and strobes every data port at mid-cycle of scan_clk.
# A data input therefore changes half a period after the scan_clk edge,
# and 5 ns is its latest arrival. Its earliest arrival is 2.5 ns, which
# leaves a quarter period for the tester's edge placement and the chip's
# paths between its pins and this block's. An earliest arrival of 0, as
# before, stood for a tester that drives on the clock edge, which this
# model is not, and it charged the request and credit inputs hold buffers
# that cost their functional setup (run T17: -111.8 ps on ch5_credit).
# The AXI4-Lite ports count from cfg_clk_out at its pin, as in func.
if {$timing_mode eq "shift"} {
  set data_inputs  [get_ports {p*_req_valid p*_req_addr* p*_req_len* p*_req_write p*_req_tag* p*_req_parity scan_in*}]
  set data_inputs  [concat $data_inputs $channel_inputs]
  set data_outputs [get_ports {p*_req_ready scan_out*}]
  set data_outputs [concat $data_outputs $channel_outputs]
  set outside [at_mean_arrival scan_clk]
  set_input_delay  {*}$outside -max 5000 $data_inputs
  set_input_delay  {*}$outside -min 2500 $data_inputs
  set_output_delay {*}$outside -max 5000 $data_outputs
  set_output_delay {*}$outside -min 0    $data_outputs

  # cfg_clk_out itself takes the budget against scan_clk only so that the
  # port is constrained, since no data path ends on a forwarded clock.
  set_output_delay {*}$outside -max 5000 [get_ports cfg_clk_out]
  set_output_delay {*}$outside -min 0    [get_ports cfg_clk_out]

  set outside [at_mean_arrival cfg_clk_out]
  set_input_delay  {*}$outside -max 5000 $cfg_inputs
  set_input_delay  {*}$outside -min 0    $cfg_inputs
  set_output_delay {*}$outside -max 5000 $cfg_outputs
  set_output_delay {*}$outside -min 0    $cfg_outputs
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Raw resets reach only the clear pins of reset synchronizers, here and in
# the partitions. Assertion is asynchronous and release is resynchronized,
# so each is bounded to one core period and has no hold check.
set raw_resets [get_ports {core_rst_n mem_rst_n p_rst_n*}]
set_max_delay 941 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# ----------------------------------------------------------------------------
# Crossings between core_clk and mem_clk
# ----------------------------------------------------------------------------

# Queue pointers and the credit depth handshake cross through two-stage
# synchronizers, and the depth shadow is held while they settle. Each path
# is bounded to one core period so that a pointer's bits land within one
# capture cycle, and has no hold check.
if {$timing_mode eq "func"} {
  set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mem_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mem_clk]
  set_max_delay 941 -ignore_clock_latency -from [get_clocks mem_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks mem_clk] -to [get_clocks core_clk]
}

# ----------------------------------------------------------------------------
# Paths between the functional domains in shift
# ----------------------------------------------------------------------------

# In shift every root carries scan_clk, and core_clk's tree is the latest,
# since scan_clk reaches the cfg_clk and mem_clk muxes without the core
# trunk. Paths into core_clk from those domains then miss hold. They keep
# the scan_clk period for setup. scripts/check_shift_exceptions proves every
# endpoint below a scan flop that scan_en switches to its scan input in
# shift.
if {$timing_mode eq "shift"} {
  # Synchronizer first stages capture their scan input in shift, never D.
  # The write pointer's synchronizers into mem_clk are among them: on T20
  # mem_clk's tree in shift reached their first stages 52 ps after core_clk's
  # group branch reached the pointer registers, and hold missed by 2.5 ps
  # at the fast corner.
  set_false_path -hold -to [get_pins {g_queue*.u_queue.u_read_gray_sync.stage1*/D g_queue*.u_queue.u_write_gray_sync.stage1*/D u_depth_bridge.u_acknowledge_sync.stage1*/D}]

  # The core_clk side of the register bridges captures its scan input in
  # shift, never a register file output
  set_false_path -hold \
    -from [get_cells {port_enable* hash_toggle* hash_row* hash_data* clear_toggle* clear_port* u_cfg_regs.depth_reg*}] \
    -to [get_pins {cfg_enable*/D cfg_hash_write*/D cfg_hash_row*/D cfg_hash_data*/D u_cfg_bridge.hash_seen*/D u_cfg_bridge.clear_seen*/D error_count*/D u_depth_bridge.shadow*/D}]
}
