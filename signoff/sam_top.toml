# ============================================================================
# sam_top.toml  sign-off configuration of the block top
# ============================================================================

include  = "signoff/sam_top.limits.toml"
design   = "design.json"
patience = 4

# The build folder, moved for a trial with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/sam_top/1_synth.v"
odb   = "$build/sam_top/6_final.odb"
gds   = "$build/sam_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sam_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sam_top.sdc"]

# ----------------------------------------------------------------------------
# Clocks and port budgets beyond the limits
# ----------------------------------------------------------------------------

# The forwarded configuration clock, on which the AXI4-Lite budgets count
[[timing.clock]]
name           = "cfg_clk_out"
modes          = ["func"]
period_ns      = 1.882
uncertainty_ns = [0.008, 0.028]

# In shift the cfg clock mux forwards scan_clk on cfg_clk_out
[[timing.clock]]
name           = "cfg_clk_out"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan chain ends in functional mode. Nothing outside samples scan_out and
# scan_en at 0 deselects every scan input, so no receiver needs a share of
# the cycle. Each keeps a nominal 0.1 ns, about a tenth of the cycle, only
# to stay a bounded endpoint. The tester's budgets are those of shift mode.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.1]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.1]

# Shift mode: the tester drives and strobes every data port at mid-cycle.
# A data input changes no earlier than a quarter period after the scan_clk
# edge (mid-cycle, less a quarter period for the tester's edge placement
# and the chip's paths to the pins), and arrives by mid-cycle.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [2.5, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's behavioral model has the wrong ports.
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "sam_port"
lef  = "$build/sam_port/views_6_final/sam_port.lef"
gds  = "$build/sam_port/6_final.gds"
lib  = { slow = "$build/sam_port/views_6_final/sam_port_slow.lib", typical = "$build/sam_port/views_6_final/sam_port_typical.lib", fast = "$build/sam_port/views_6_final/sam_port_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The partitions release their raw resets through two-stage synchronizers of
# their own in each of their domains, which the partition's run judges. The
# top sees only their pins, so these are taken on the reason.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "p_rst_n*"]
to     = ["u_port*.core_rst_n", "u_port*.p_rst_n"]
reason = "raw resets into the port partitions, released there through two-stage reset synchronizers in each domain, which the partition's own sign-off run judges"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "mem_rst_n"]
reason = "raw resets from outside pins, released through two-stage reset synchronizers in every domain they cover"

# Synchronizers are named by their first stages, because synthesis names
# each source register after any one of the nets it drives.
[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["g_queue*.u_queue.u_write_gray_sync.stage1"]
reason = "queue write pointers, Gray-coded, into the mem_clk read sides"

[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["g_queue*.u_queue.u_read_gray_sync.stage1"]
reason = "queue read pointers, Gray-coded, into the core_clk write sides"

[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["u_depth_bridge.u_request_sync.stage1", "u_depth_bridge.u_acknowledge_sync.stage1"]
reason = "toggle handshake that carries the credit depths into mem_clk, one level change at a time"

[[crossing]]
scheme = "qualified"
from   = ["u_depth_bridge.shadow"]
reason = "credit depth shadow, held on core_clk for the whole handshake and loaded on mem_clk only when the synchronized request toggles"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched on the placed database"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ch*_cmd_data[48]", "ch*_cmd_data[49]", "ch*_cmd_data[50]", "ch*_cmd_data[51]", "ch*_cmd_data[52]", "ch*_cmd_data[53]", "ch*_cmd_data[54]", "ch*_cmd_data[55]", "ch*_cmd_data[56]", "ch*_cmd_data[57]", "ch*_cmd_data[58]", "ch*_cmd_data[59]", "ch*_cmd_data[60]", "ch*_cmd_data[61]", "ch*_cmd_data[62]"]
reason = "reserved field of the command word, zero in every command by the interface specification"

[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[23]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "reserved register bits read as 0, and the identifier has 0 in these bits"

[[allow]]
what   = "unread_input"
names  = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]", "cfg_wstrb", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the interface specification ignores address bits 1 and 0 and the write strobes, and no register holds a bit above 22"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The workload run's throughput window is full load.
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
