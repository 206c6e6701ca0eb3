# ============================================================================
# flow.sdc  the top's constraints for the flow's own sessions
# ============================================================================
#
# The flow's stages from the floorplan to the route repair read this file;
# the finish stage, which writes the hand-off constraints, sign-off, flat
# timing and the project's checks read constraints/sam_top.sdc itself. It
# is that file with one change, to the request inputs' setup budget.
#
# The specification counts a request input's 420 ps from the port
# registers' mean clock arrival, and those registers lie inside the
# partitions. At the top, at_mean_arrival finds no register on p_clk<i>,
# only the partition's clock pin, and returns the bare clock: in the
# flow's OpenROAD sessions the inputs then launch at the clock's ideal
# edge, 161.1 ps before its arrival at u_port3/p_clk on T22 (slow corner),
# and a further 113.5 ps before the port registers' mean arrival, which
# flat timing measured at u_port3's FIFO words (274.6 ps). The flow's
# repairs read 265.2 ps of setup slack at u_port3/req_valid on T22's
# finished top where flat timing, counting as the specification does,
# reads -5.5 ps at the FIFO's entry gates behind it; nothing repaired the
# wire (runs/closure_run5.rst, section 2.2). Here each request input's
# late budget counts from the clock's arrival at its partition's p_clk
# pin, plus request_register_insertion_ps, R12's register insertion after
# that pin rounded up: on T22's finished top this reads -10.8 ps at
# u_port3/req_valid and -0.7 ps at u_port1/req_addr[10], where flat timing
# reads -5.5 and -3.9 ps behind them. The early budget, and with it the
# request inputs' hold, stays as the constraints set it: the flow leaves
# those inputs out of hold repair (hold_skip_inputs), and flat timing
# judges them.

source constraints/sam_top.sdc

set request_register_insertion_ps 115
if {$timing_mode eq "func"} {
  foreach port $host_ports {
    set partition_clock [get_pins -quiet u_port$port/p_clk]
    if {[llength $partition_clock] != 1} {
      error "flow.sdc: u_port$port/p_clk not found"
    }
    set requests [get_ports "p${port}_req_valid p${port}_req_addr* p${port}_req_len* p${port}_req_write p${port}_req_tag* p${port}_req_parity"]
    set_input_delay -clock p_clk$port -reference_pin $partition_clock \
      -max [expr {420 + $request_register_insertion_ps}] $requests
  }
}
