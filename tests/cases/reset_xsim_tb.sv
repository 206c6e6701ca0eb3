// ============================================================================
// reset_xsim_tb.sv  four-state reset testbench of sam_top
// ============================================================================

`timescale 1ps/100fs

module reset_xsim_tb;

  localparam int PORTS    = 8;
  localparam int CHANNELS = 16;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real CORE_PERIOD = 941.0;
  localparam real PORT_PERIOD = 941.0;
  localparam real MEM_PERIOD  = 1000.0;

  // Port clocks start 97 ps apart. No rising clock edge meets a reset edge,
  // because core and port edges lie on a half picosecond and mem_clk edges
  // on 230 ps plus a multiple of 500 ps.
  localparam real PORT_PHASE  = 97.0;
  localparam real MEM_PHASE   = 230.0;

  logic             core_clk = 1'b0;
  logic             mem_clk  = 1'b0;
  logic [PORTS-1:0] p_clk    = '0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(MEM_PHASE);
    forever #(MEM_PERIOD / 2.0) mem_clk = ~mem_clk;
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_port_clock
    initial begin
      #(PORT_PHASE * (i + 1));
      forever #(PORT_PERIOD / 2.0) p_clk[i] = ~p_clk[i];
    end
  end

  // ==========================================================================
  // Inputs
  // ==========================================================================

  logic                core_rst_n = 1'b1;
  logic                mem_rst_n  = 1'b1;
  logic [PORTS-1:0]    p_rst_n    = '1;

  logic [PORTS-1:0]    req_valid  = '0;
  wire  [PORTS-1:0]    req_ready;
  logic [39:0]         req_addr   [PORTS];
  logic [1:0]          req_len    [PORTS];
  logic [PORTS-1:0]    req_write  = '0;
  logic [11:0]         req_tag    [PORTS];
  logic [PORTS-1:0]    req_parity = '0;

  wire  [CHANNELS-1:0] cmd_valid;
  wire  [63:0]         cmd_data   [CHANNELS];
  logic [CHANNELS-1:0] credit     = '0;

  wire                 cfg_clk_out;
  logic                cfg_awvalid = 1'b0;
  wire                 cfg_awready;
  logic [11:0]         cfg_awaddr  = '0;
  logic                cfg_wvalid  = 1'b0;
  wire                 cfg_wready;
  logic [31:0]         cfg_wdata   = '0;
  logic [3:0]          cfg_wstrb   = '0;
  wire                 cfg_bvalid;
  logic                cfg_bready  = 1'b0;
  wire  [1:0]          cfg_bresp;
  logic                cfg_arvalid = 1'b0;
  wire                 cfg_arready;
  logic [11:0]         cfg_araddr  = '0;
  wire                 cfg_rvalid;
  logic                cfg_rready  = 1'b0;
  wire  [31:0]         cfg_rdata;
  wire  [1:0]          cfg_rresp;

  logic                scan_clk    = 1'b0;
  logic                scan_mode   = 1'b0;
  logic                scan_en     = 1'b0;
  logic [35:0]         scan_in     = '0;
  wire  [35:0]         scan_out;

  initial begin
    for (int i = 0; i < PORTS; i++) begin
      req_addr[i] = '0;
      req_len[i]  = '0;
      req_tag[i]  = '0;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  sam_top dut (
    .p_clk0            (p_clk[0]),
    .p_rst_n0          (p_rst_n[0]),
    .p0_req_valid      (req_valid[0]),
    .p0_req_ready      (req_ready[0]),
    .p0_req_addr       (req_addr[0]),
    .p0_req_len        (req_len[0]),
    .p0_req_write      (req_write[0]),
    .p0_req_tag        (req_tag[0]),
    .p0_req_parity     (req_parity[0]),

    .p_clk1            (p_clk[1]),
    .p_rst_n1          (p_rst_n[1]),
    .p1_req_valid      (req_valid[1]),
    .p1_req_ready      (req_ready[1]),
    .p1_req_addr       (req_addr[1]),
    .p1_req_len        (req_len[1]),
    .p1_req_write      (req_write[1]),
    .p1_req_tag        (req_tag[1]),
    .p1_req_parity     (req_parity[1]),

    .p_clk2            (p_clk[2]),
    .p_rst_n2          (p_rst_n[2]),
    .p2_req_valid      (req_valid[2]),
    .p2_req_ready      (req_ready[2]),
    .p2_req_addr       (req_addr[2]),
    .p2_req_len        (req_len[2]),
    .p2_req_write      (req_write[2]),
    .p2_req_tag        (req_tag[2]),
    .p2_req_parity     (req_parity[2]),

    .p_clk3            (p_clk[3]),
    .p_rst_n3          (p_rst_n[3]),
    .p3_req_valid      (req_valid[3]),
    .p3_req_ready      (req_ready[3]),
    .p3_req_addr       (req_addr[3]),
    .p3_req_len        (req_len[3]),
    .p3_req_write      (req_write[3]),
    .p3_req_tag        (req_tag[3]),
    .p3_req_parity     (req_parity[3]),

    .p_clk4            (p_clk[4]),
    .p_rst_n4          (p_rst_n[4]),
    .p4_req_valid      (req_valid[4]),
    .p4_req_ready      (req_ready[4]),
    .p4_req_addr       (req_addr[4]),
    .p4_req_len        (req_len[4]),
    .p4_req_write      (req_write[4]),
    .p4_req_tag        (req_tag[4]),
    .p4_req_parity     (req_parity[4]),

    .p_clk5            (p_clk[5]),
    .p_rst_n5          (p_rst_n[5]),
    .p5_req_valid      (req_valid[5]),
    .p5_req_ready      (req_ready[5]),
    .p5_req_addr       (req_addr[5]),
    .p5_req_len        (req_len[5]),
    .p5_req_write      (req_write[5]),
    .p5_req_tag        (req_tag[5]),
    .p5_req_parity     (req_parity[5]),

    .p_clk6            (p_clk[6]),
    .p_rst_n6          (p_rst_n[6]),
    .p6_req_valid      (req_valid[6]),
    .p6_req_ready      (req_ready[6]),
    .p6_req_addr       (req_addr[6]),
    .p6_req_len        (req_len[6]),
    .p6_req_write      (req_write[6]),
    .p6_req_tag        (req_tag[6]),
    .p6_req_parity     (req_parity[6]),

    .p_clk7            (p_clk[7]),
    .p_rst_n7          (p_rst_n[7]),
    .p7_req_valid      (req_valid[7]),
    .p7_req_ready      (req_ready[7]),
    .p7_req_addr       (req_addr[7]),
    .p7_req_len        (req_len[7]),
    .p7_req_write      (req_write[7]),
    .p7_req_tag        (req_tag[7]),
    .p7_req_parity     (req_parity[7]),

    .ch0_cmd_valid     (cmd_valid[0]),
    .ch0_cmd_data      (cmd_data[0]),
    .ch0_credit        (credit[0]),
    .ch1_cmd_valid     (cmd_valid[1]),
    .ch1_cmd_data      (cmd_data[1]),
    .ch1_credit        (credit[1]),
    .ch2_cmd_valid     (cmd_valid[2]),
    .ch2_cmd_data      (cmd_data[2]),
    .ch2_credit        (credit[2]),
    .ch3_cmd_valid     (cmd_valid[3]),
    .ch3_cmd_data      (cmd_data[3]),
    .ch3_credit        (credit[3]),
    .ch4_cmd_valid     (cmd_valid[4]),
    .ch4_cmd_data      (cmd_data[4]),
    .ch4_credit        (credit[4]),
    .ch5_cmd_valid     (cmd_valid[5]),
    .ch5_cmd_data      (cmd_data[5]),
    .ch5_credit        (credit[5]),
    .ch6_cmd_valid     (cmd_valid[6]),
    .ch6_cmd_data      (cmd_data[6]),
    .ch6_credit        (credit[6]),
    .ch7_cmd_valid     (cmd_valid[7]),
    .ch7_cmd_data      (cmd_data[7]),
    .ch7_credit        (credit[7]),
    .ch8_cmd_valid     (cmd_valid[8]),
    .ch8_cmd_data      (cmd_data[8]),
    .ch8_credit        (credit[8]),
    .ch9_cmd_valid     (cmd_valid[9]),
    .ch9_cmd_data      (cmd_data[9]),
    .ch9_credit        (credit[9]),
    .ch10_cmd_valid    (cmd_valid[10]),
    .ch10_cmd_data     (cmd_data[10]),
    .ch10_credit       (credit[10]),
    .ch11_cmd_valid    (cmd_valid[11]),
    .ch11_cmd_data     (cmd_data[11]),
    .ch11_credit       (credit[11]),
    .ch12_cmd_valid    (cmd_valid[12]),
    .ch12_cmd_data     (cmd_data[12]),
    .ch12_credit       (credit[12]),
    .ch13_cmd_valid    (cmd_valid[13]),
    .ch13_cmd_data     (cmd_data[13]),
    .ch13_credit       (credit[13]),
    .ch14_cmd_valid    (cmd_valid[14]),
    .ch14_cmd_data     (cmd_data[14]),
    .ch14_credit       (credit[14]),
    .ch15_cmd_valid    (cmd_valid[15]),
    .ch15_cmd_data     (cmd_data[15]),
    .ch15_credit       (credit[15]),

    .cfg_clk_out       (cfg_clk_out),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),

    .core_clk          (core_clk),
    .mem_clk           (mem_clk),
    .core_rst_n        (core_rst_n),
    .mem_rst_n         (mem_rst_n),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Every reset is asserted at one instant, with the block's state still
  // unknown, and each is released after exactly its minimum length.
  localparam real ASSERT_TIME       = 1500.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  MEM_RESET_CYCLES  = 8;
  localparam int  PORT_RESET_CYCLES = 8;

  localparam real CORE_RELEASE = ASSERT_TIME + CORE_RESET_CYCLES * CORE_PERIOD;
  localparam real MEM_RELEASE  = ASSERT_TIME + MEM_RESET_CYCLES * MEM_PERIOD;
  localparam real PORT_RELEASE = ASSERT_TIME + PORT_RESET_CYCLES * PORT_PERIOD;

  initial begin
    #(ASSERT_TIME);
    core_rst_n = 1'b0;
    mem_rst_n  = 1'b0;
    p_rst_n    = '0;
  end

  initial begin
    #(CORE_RELEASE);
    core_rst_n = 1'b1;
  end

  initial begin
    #(MEM_RELEASE);
    mem_rst_n = 1'b1;
  end

  initial begin
    #(PORT_RELEASE);
    p_rst_n = '1;
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  localparam int  SETTLE_CYCLES = 20;
  localparam int  CHECK_CYCLES  = 16;
  localparam real STEP          = 10.0;

  localparam real LAST_RELEASE = CORE_RELEASE > MEM_RELEASE ?
                                 (CORE_RELEASE > PORT_RELEASE ? CORE_RELEASE : PORT_RELEASE) :
                                 (MEM_RELEASE > PORT_RELEASE ? MEM_RELEASE : PORT_RELEASE);
  localparam real CHECK_START  = LAST_RELEASE + SETTLE_CYCLES * CORE_PERIOD;
  localparam int  CHECK_STEPS  = $rtoi(CHECK_CYCLES * CORE_PERIOD / STEP);

  bit [PORTS-1:0]    ready_unknown = '0;
  bit [CHANNELS-1:0] valid_unknown = '0;
  bit [CHANNELS-1:0] data_unknown  = '0;
  bit [8:0]          cfg_unknown   = '0;

  // Reduction XOR is unknown when any bit is X or Z.
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic report(input string name);
    $display("X  %-24s first at %0.3f ns", name, $realtime / 1000.0);
  endtask

  task automatic check_cfg(input int index, input logic [63:0] value, input string name);
    if (!cfg_unknown[index] && unknown(value)) begin
      cfg_unknown[index] = 1'b1;
      report(name);
    end
  endtask

  // The count of control outputs unknown before the reset shows that the
  // state starts unknown.
  function automatic int unknown_controls();
    int count = 0;

    for (int i = 0; i < PORTS; i++) begin
      count += unknown(req_ready[i]);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      count += unknown(cmd_valid[c]);
    end
    count += unknown(cfg_awready) + unknown(cfg_wready) + unknown(cfg_bvalid);
    count += unknown(cfg_arready) + unknown(cfg_rvalid) + unknown(cfg_clk_out);
    return count;
  endfunction

  initial begin
    #(ASSERT_TIME - 1.0);
    $display("control outputs unknown before reset: %0d of %0d", unknown_controls(), PORTS + CHANNELS + 6);
  end

  initial begin
    $display("resets asserted at %0.3f ns", ASSERT_TIME / 1000.0);
    $display("released: p_rst_n0..7 at %0.3f ns, mem_rst_n at %0.3f ns, core_rst_n at %0.3f ns",
             PORT_RELEASE / 1000.0, MEM_RELEASE / 1000.0, CORE_RELEASE / 1000.0);
    $display("outputs checked every %0.0f ps from %0.3f ns to %0.3f ns",
             STEP, CHECK_START / 1000.0, (CHECK_START + CHECK_STEPS * STEP) / 1000.0);

    #(CHECK_START);
    for (int step = 0; step < CHECK_STEPS; step++) begin
      for (int i = 0; i < PORTS; i++) begin
        if (!ready_unknown[i] && unknown(req_ready[i])) begin
          ready_unknown[i] = 1'b1;
          report($sformatf("p%0d_req_ready", i));
        end
      end

      // Command data is judged only while its valid is 1
      for (int c = 0; c < CHANNELS; c++) begin
        if (!valid_unknown[c] && unknown(cmd_valid[c])) begin
          valid_unknown[c] = 1'b1;
          report($sformatf("ch%0d_cmd_valid", c));
        end
        if (!data_unknown[c] && cmd_valid[c] === 1'b1 && unknown(cmd_data[c])) begin
          data_unknown[c] = 1'b1;
          report($sformatf("ch%0d_cmd_data", c));
        end
      end

      check_cfg(0, cfg_awready, "cfg_awready");
      check_cfg(1, cfg_wready, "cfg_wready");
      check_cfg(2, cfg_bvalid, "cfg_bvalid");
      check_cfg(3, cfg_arready, "cfg_arready");
      check_cfg(4, cfg_rvalid, "cfg_rvalid");
      check_cfg(5, cfg_clk_out, "cfg_clk_out");
      if (cfg_bvalid === 1'b1) begin
        check_cfg(6, cfg_bresp, "cfg_bresp");
      end
      if (cfg_rvalid === 1'b1) begin
        check_cfg(7, cfg_rdata, "cfg_rdata");
        check_cfg(8, cfg_rresp, "cfg_rresp");
      end

      #(STEP);
    end

    $display("checked %0d control outputs over %0d core cycles", PORTS + CHANNELS + 6, CHECK_CYCLES);
    $display("end of check");
    $finish;
  end

endmodule
