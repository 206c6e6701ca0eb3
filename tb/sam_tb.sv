// ============================================================================
// sam_tb.sv  self-checking top-level testbench of sam_top
// ============================================================================

`timescale 1ns/1ps

module sam_tb;

  import sam_model_pkg::*;
  import sam_scoreboard_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // The bench times its waits and checks in core_period, port_period and
  // mem_period. The pin clocks run at their own periods, which differ from
  // those in the scan run, where every clock root takes scan_clk, and for
  // the port clocks in the latency, reset_port and reset_crossing runs.
  real core_period = 0.941;
  real port_period = 0.941;
  real mem_period  = 1.0;
  real core_pin_period;
  real mem_pin_period;
  real port_pin_period [PORTS];
  real port_phase [PORTS];
  bit  clocks_ready = 1'b0;
  bit  scan_run     = 1'b0;

  localparam real SCAN_PERIOD = 10.0;

  logic             core_clk   = 1'b0;
  logic             mem_clk    = 1'b0;
  logic [PORTS-1:0] p_clk      = '0;
  logic             core_rst_n = 1'b0;
  logic             mem_rst_n  = 1'b0;
  logic [PORTS-1:0] p_rst_n    = '0;

  // Outputs are judged only once the first reset has had edges to act.
  bit judge_outputs = 1'b0;

  real core_reset_time = 0.0;
  real port_reset_time [PORTS];

  initial
    for (int i = 0; i < PORTS; i++)
      port_reset_time[i] = 0.0;

  initial begin : core_clock
    real high;

    wait (clocks_ready);
    high = $floor(core_pin_period * 500.0) / 1000.0;
    forever begin
      #(core_pin_period - high) core_clk = 1'b1;
      #(high) core_clk = 1'b0;
    end
  end

  initial begin : mem_clock
    wait (clocks_ready);
    forever begin
      #(mem_pin_period / 2.0) mem_clk = 1'b1;
      #(mem_pin_period / 2.0) mem_clk = 1'b0;
    end
  end

  // A port clock marked for parking stops before its first rising edge with
  // req_ready at 0, and runs again once the mark is cleared.
  bit [PORTS-1:0] port_clock_park   = '0;
  bit [PORTS-1:0] port_clock_parked = '0;

  for (genvar i = 0; i < PORTS; i++) begin : port_clock
    initial begin
      real high;

      wait (clocks_ready);
      high = $floor(port_pin_period[i] * 500.0) / 1000.0;
      #(port_phase[i]);
      forever begin
        #(port_pin_period[i] - high);
        if (port_clock_park[i] && !req_ready[i]) begin
          port_clock_parked[i] = 1'b1;
          wait (!port_clock_park[i]);
          port_clock_parked[i] = 1'b0;
        end
        p_clk[i] = 1'b1;
        #(high) p_clk[i] = 1'b0;
      end
    end
  end

  initial begin : scan_clock
    wait (clocks_ready);
    if (scan_run)
      forever begin
        #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
        #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
      end
  end

  // Clocks that the bench's host and controller models follow
  wire [PORTS-1:0] host_clk       = scan_mode ? {PORTS{scan_clk}} : p_clk;
  wire             controller_clk = scan_mode ? scan_clk : mem_clk;
  wire             core_root_clk  = scan_mode ? scan_clk : core_clk;

  // ==========================================================================
  // Errors
  // ==========================================================================

  sam_scoreboard sb;
  sam_random     rng;
  string         test_name = "workload";

  function automatic void fail(string message);
    sb.error($realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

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
  logic [3:0]          cfg_wstrb   = 4'hF;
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
  // Register model
  // ==========================================================================

  logic [7:0]   model_enable   = '0;
  logic [7:0]   enable_pending = '0;
  real          disable_after  [PORTS];
  int           ready_while_disabled = 0;
  int           depth_register [CHANNELS];
  int           bad_accepted   [PORTS];

  // Credit depth in use on the mem_clk side, old or new value while a change
  // is on its way.
  int  depth_old    [CHANNELS];
  int  depth_new    [CHANNELS];
  bit  depth_open   [CHANNELS];
  real depth_settle [CHANNELS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      depth_register[c] = DEPTH_RESET;
      depth_old[c]      = DEPTH_RESET;
      depth_new[c]      = DEPTH_RESET;
      depth_open[c]     = 1'b0;
      depth_settle[c]   = 0.0;
    end
    for (int i = 0; i < PORTS; i++) begin
      disable_after[i] = 0.0;
      bad_accepted[i]  = 0;
    end
  end

  // A disable or enable reaches the p_clk side within 20 p_clk cycles of its
  // write response.
  localparam real DISABLE_CYCLES = 20.0;

  function automatic int depth_allowed(int channel, real time_ns);
    if (depth_open[channel] || time_ns <= depth_settle[channel])
      return (depth_old[channel] > depth_new[channel]) ? depth_old[channel] : depth_new[channel];
    return depth_new[channel];
  endfunction

  function automatic void depth_begin(int channel, int value);
    depth_old[channel]  = depth_allowed(channel, $realtime);
    depth_new[channel]  = value;
    depth_open[channel] = 1'b1;
  endfunction

  // The mem_clk side may pick a new depth up to 24 cycles after its cause,
  // plus the edge on which the bench sees it.
  function automatic void depth_end(int channel);
    depth_open[channel]   = 1'b0;
    depth_settle[channel] = $realtime + 25.0 * mem_period;
  endfunction

  // ==========================================================================
  // Host ports
  // ==========================================================================

  request_t         host_queue [PORTS][$];
  int               ready_in_reset    = 0;
  int               ready_latest_edge = 0;
  int               reset_edges       [PORTS] = '{default: 0};
  int               accepted_in_reset = 0;
  logic [PORTS-1:0] stream          = '0;
  int               bad_per_mille   = 0;
  int               hot_per_mille   = 0;
  int               hot_channels    [$];
  int               stalled_edges   [PORTS] = '{default: 0};
  int               idle_not_ready  [PORTS] = '{default: 0};
  bit               idle_watch      = 1'b0;
  int               accept_count    [PORTS];
  real              last_accept     [PORTS];
  bit               watch_accept    [PORTS];
  real              watched_accept  [PORTS];

  // Edges since a reset of the port FIFO was released
  int  release_port_edges [PORTS] = '{default: 0};
  int  release_core_edges [PORTS] = '{default: 0};
  real last_port_edge     [PORTS] = '{default: 0.0};
  real port_edge_step     [PORTS] = '{default: 0.0};
  int  ready_early        = 0;

  initial begin
    for (int i = 0; i < PORTS; i++) begin
      accept_count[i]   = 0;
      last_accept[i]    = 0.0;
      watch_accept[i]   = 1'b0;
      watched_accept[i] = 0.0;
    end
  end

  function automatic void check_release_ready(input int port, input string clock);
    if (judge_outputs && !scan_mode && req_ready[port] && core_rst_n && p_rst_n[port] &&
        (release_port_edges[port] < 2 || release_core_edges[port] < 2)) begin
      ready_early++;
      if (ready_early <= 4)
        fail($sformatf("p%0d_req_ready is 1 at a %s edge after %0d p_clk and %0d core_clk edges of its FIFO's reset release",
                       port, clock, release_port_edges[port], release_core_edges[port]));
      else
        sb.errors++;
    end
  endfunction

  for (genvar i = 0; i < PORTS; i++) begin : host
    always @(posedge host_clk[i]) begin
      if (!core_rst_n || !p_rst_n[i])
        reset_edges[i]++;
      else
        reset_edges[i] = 0;
      if (judge_outputs && req_ready[i] && (!core_rst_n || !p_rst_n[i]) && !scan_mode) begin
        ready_in_reset++;
        if (reset_edges[i] > ready_latest_edge)
          ready_latest_edge = reset_edges[i];
        if (ready_in_reset <= 4)
          fail($sformatf("p%0d_req_ready is 1 at a p_clk edge %0.3f ns after %s was asserted (valid %0d)",
                         i, !core_rst_n ? $realtime - core_reset_time : $realtime - port_reset_time[i],
                         !core_rst_n ? "core_rst_n" : $sformatf("p_rst_n%0d", i), req_valid[i]));
        else
          sb.errors++;
        if (req_valid[i])
          accepted_in_reset++;
      end

      if (judge_outputs && req_ready[i] && core_rst_n && p_rst_n[i] && !model_enable[i] &&
          !enable_pending[i] && $realtime > disable_after[i]) begin
        ready_while_disabled++;
        if (ready_while_disabled <= 4)
          fail($sformatf("p%0d_req_ready is 1 while the port is disabled (disable took effect by %0.3f ns)",
                         i, disable_after[i]));
        else
          sb.errors++;
      end

      if (req_valid[i] && !req_ready[i] && model_enable[i] && core_rst_n && p_rst_n[i])
        stalled_edges[i]++;

      if (idle_watch && !req_ready[i])
        idle_not_ready[i]++;

      if (req_valid[i] && req_ready[i]) begin
        if (!model_enable[i] && !enable_pending[i] && $realtime > disable_after[i] && core_rst_n)
          fail($sformatf("port %0d accepted a request while disabled (disable took effect by %0.3f ns)",
                         i, disable_after[i]));
        if (!request_parity_ok(host_queue[i][0]))
          bad_accepted[i]++;
        sb.accept(i, host_queue[i][0], $realtime);

        // Already failed above; the request may vanish with the reset.
        if (!p_rst_n[i] || !core_rst_n)
          sb.mark_pending(i, 1'b0, 0.0);
        void'(host_queue[i].pop_front());
        accept_count[i]++;
        last_accept[i] = $realtime;
        if (watch_accept[i]) begin
          watch_accept[i]   = 1'b0;
          watched_accept[i] = $realtime;
        end
      end

    end

    // Ready after a release
    // A reset of the port FIFO is released through a two-stage synchronizer
    // at each end, so ready stays 0 until two edges of both p_clk and
    // core_clk have passed. It is sampled at the edges of both clocks,
    // because a core_clk edge can fall between the p_clk edge that raises
    // ready and the next one.
    always @(posedge host_clk[i]) begin
      check_release_ready(i, "p_clk");
      if (!core_rst_n || !p_rst_n[i])
        release_port_edges[i] = 0;
      else if (release_port_edges[i] < 2)
        release_port_edges[i]++;
      port_edge_step[i] = $realtime - last_port_edge[i];
      last_port_edge[i] = $realtime;
    end

    always @(posedge core_root_clk) begin
      check_release_ready(i, "core_clk");
      if (!core_rst_n || !p_rst_n[i])
        release_core_edges[i] = 0;
      else if (release_core_edges[i] < 2)
        release_core_edges[i]++;
    end

    // Inputs change on the falling edge, away from every edge that samples
    // them, clock muxes inside the block included.
    always @(negedge host_clk[i]) begin
      request_t next;

      if (host_queue[i].size() == 0 && stream[i]) begin
        if (rng.below(1000) < hot_per_mille)
          host_queue[i].push_back(rng.directed(hot_channels[rng.below(hot_channels.size())],
                                               rng.below(10) < 7 ? 0 : rng.below(4), sb.matrix));
        else
          host_queue[i].push_back(rng.request(rng.below(1000) < bad_per_mille));
      end

      if (host_queue[i].size() != 0) begin
        next          = host_queue[i][0];
        req_valid[i]  = 1'b1;
        req_addr[i]   = next.addr;
        req_len[i]    = next.len;
        req_write[i]  = next.write;
        req_tag[i]    = next.tag;
        req_parity[i] = next.parity;
      end else begin
        req_valid[i]  = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Channel controllers
  // ==========================================================================

  // Each controller has eight slots and returns a credit within eight mem_clk
  // cycles of taking a command, in order, one per cycle.
  localparam int CONTROLLER_SLOTS = 8;

  int                  outstanding      [CHANNELS];
  int                  controller_fill  [CHANNELS];
  real                 credit_due       [CHANNELS][$];
  real                 last_due         [CHANNELS];
  bit  [CHANNELS-1:0]  credit_hold      = '0;
  logic [CHANNELS-1:0] credit_next      = '0;
  bit  [CHANNELS-1:0]  launched_in_reset = '0;
  int                  idle_commands    = 0;
  int                  port_commands    [PORTS]    = '{default: 0};
  int                  channel_commands [CHANNELS] = '{default: 0};

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      outstanding[c]     = 0;
      controller_fill[c] = 0;
      last_due[c]        = 0.0;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : controller
    always @(posedge controller_clk) begin
      real launch;
      real due;
      int  limit;

      launch = $realtime - mem_period;

      if (idle_watch && cmd_valid[c])
        idle_commands++;

      // Command launched at the previous edge
      if (cmd_valid[c] && judge_outputs) begin
        if (launched_in_reset[c]) begin
          fail($sformatf("ch%0d_cmd_valid launched at %0.3f ns while mem_rst_n was asserted", c, launch));
        end else if (mem_rst_n) begin
          limit = depth_allowed(c, launch);
          if (outstanding[c] >= limit)
            fail($sformatf("ch%0d: command sent with %0d outstanding, depth in use %0d: %s",
                           c, outstanding[c], limit, describe(cmd_data[c])));
          outstanding[c]++;
          controller_fill[c]++;
          if (controller_fill[c] > CONTROLLER_SLOTS && controller_fill[c] > depth_register[c])
            fail($sformatf("ch%0d: controller overflow, %0d commands held with %0d slots (R4)",
                           c, controller_fill[c], CONTROLLER_SLOTS));
          due = $realtime + real'(1 + rng.below(8)) * mem_period;
          if (due < last_due[c] + mem_period)
            due = last_due[c] + mem_period;
          last_due[c] = due;
          credit_due[c].push_back(due);
          sb.score(c, cmd_data[c], launch, $realtime);
          port_commands[cmd_data[c][45:43]]++;
          channel_commands[c]++;
        end
      end

      // Credit sampled by the block at this edge, then the next one
      if (!mem_rst_n) begin
        outstanding[c]     = 0;
        controller_fill[c] = 0;
        credit_due[c].delete();
        last_due[c]        = 0.0;
        credit_next[c]     = 1'b0;
      end else begin
        if (credit[c] && outstanding[c] > 0)
          outstanding[c]--;
        if (!credit_hold[c] && credit_due[c].size() != 0 && credit_due[c][0] <= $realtime + 0.001) begin
          void'(credit_due[c].pop_front());
          controller_fill[c]--;
          credit_next[c] = 1'b1;
        end else begin
          credit_next[c] = 1'b0;
        end
      end

      launched_in_reset[c] = !mem_rst_n;
    end

    always @(negedge controller_clk)
      credit[c] = credit_next[c];
  end

  // ==========================================================================
  // Configuration outputs in reset
  // ==========================================================================

  int core_reset_edges = 0;

  // In the scan run cfg_clk_out is scan_clk itself, so it keeps toggling.
  always @(posedge core_root_clk) begin
    if (core_rst_n)
      core_reset_edges = 0;
    else
      core_reset_edges++;
    if (judge_outputs && !scan_run && core_reset_edges == 3 &&
        (cfg_clk_out || cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid))
      fail($sformatf("configuration outputs not at reset values in core reset: clk_out %0d awready %0d wready %0d arready %0d bvalid %0d rvalid %0d",
                     cfg_clk_out, cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid));
    if (judge_outputs && !scan_run && core_reset_edges > 3 && cfg_clk_out)
      fail("cfg_clk_out toggles while core_rst_n is asserted");
  end

  // ==========================================================================
  // AXI4-Lite master on cfg_clk_out
  // ==========================================================================

  localparam int AXI_TIMEOUT = 400;

  // The master drives on the falling edge of cfg_clk_out and samples shortly
  // after it. cfg_clk_out comes out of the block behind its internal clock,
  // so its rising edge would show outputs already updated.
  localparam real AXI_SETTLE = 0.05;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input int order,
                           output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int cycles;

    response = 2'bxx;
    @(negedge cfg_clk_out);
    if (order != 2) begin
      cfg_awvalid = 1'b1;
      cfg_awaddr  = address;
    end
    if (order != 1) begin
      cfg_wvalid  = 1'b1;
      cfg_wdata   = data;
    end
    address_done = 1'b0;
    data_done    = 1'b0;
    cycles       = 0;
    while (!(address_done && data_done)) begin
      #(AXI_SETTLE);
      if (cfg_bvalid)
        fail($sformatf("cfg_bvalid before both write channels were taken (address %h)", address));
      address_taken = cfg_awvalid && cfg_awready;
      data_taken    = cfg_wvalid && cfg_wready;
      @(negedge cfg_clk_out);
      cycles++;
      if (address_taken) begin
        address_done = 1'b1;
        cfg_awvalid  = 1'b0;
      end
      if (data_taken) begin
        data_done  = 1'b1;
        cfg_wvalid = 1'b0;
      end
      if (order == 1 && address_done && !data_done && !cfg_wvalid) begin
        cfg_wvalid = 1'b1;
        cfg_wdata  = data;
      end
      if (order == 2 && data_done && !address_done && !cfg_awvalid) begin
        cfg_awvalid = 1'b1;
        cfg_awaddr  = address;
      end
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not taken (address %0d, data %0d)", address, address_done, data_done));
        cfg_awvalid = 1'b0;
        cfg_wvalid  = 1'b0;
        return;
      end
    end

    cfg_bready = 1'b1;
    cycles     = 0;
    do begin
      #(AXI_SETTLE);
      response_taken = cfg_bvalid;
      response       = cfg_bresp;
      @(negedge cfg_clk_out);
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("write to %h got no response", address));
        cfg_bready = 1'b0;
        return;
      end
    end while (!response_taken);
    cfg_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    int cycles;

    data     = 'x;
    response = 2'bxx;
    @(negedge cfg_clk_out);
    cfg_arvalid = 1'b1;
    cfg_araddr  = address;
    cycles      = 0;
    do begin
      #(AXI_SETTLE);
      address_taken = cfg_arready;
      @(negedge cfg_clk_out);
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not taken", address));
        cfg_arvalid = 1'b0;
        return;
      end
    end while (!address_taken);
    cfg_arvalid = 1'b0;
    cfg_rready  = 1'b1;
    cycles      = 0;
    do begin
      #(AXI_SETTLE);
      data_taken = cfg_rvalid;
      data       = cfg_rdata;
      response   = cfg_rresp;
      @(negedge cfg_clk_out);
      cycles++;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("read of %h got no data", address));
        cfg_rready = 1'b0;
        return;
      end
    end while (!data_taken);
    cfg_rready = 1'b0;
  endtask

  // One write agent and one read agent run the channels, so every access
  // elsewhere is a short job hand-off.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    int          order;
  } cfg_job_t;

  cfg_job_t    write_jobs     [$];
  cfg_job_t    read_jobs      [$];
  int          writes_issued  = 0;
  int          writes_done    = 0;
  int          reads_issued   = 0;
  int          reads_done     = 0;
  logic [1:0]  write_response [int];
  logic [1:0]  read_response  [int];
  logic [31:0] read_data      [int];

  initial begin : write_agent
    cfg_job_t   job;
    logic [1:0] response;

    forever begin
      wait (writes_issued > writes_done);
      job = write_jobs.pop_front();
      axi_write(job.address, job.data, job.order, response);
      write_response[writes_done] = response;
      writes_done++;
    end
  end

  initial begin : read_agent
    cfg_job_t    job;
    logic [31:0] data;
    logic [1:0]  response;

    forever begin
      wait (reads_issued > reads_done);
      job = read_jobs.pop_front();
      axi_read(job.address, data, response);
      read_data[reads_done]     = data;
      read_response[reads_done] = response;
      reads_done++;
    end
  end

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data, input int order,
                           output logic [1:0] response);
    cfg_job_t job;
    int       number;

    job.address = address;
    job.data    = data;
    job.order   = order;
    number      = writes_issued;
    write_jobs.push_back(job);
    writes_issued++;
    wait (writes_done > number);
    response = write_response[number];
    write_response.delete(number);
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    cfg_job_t job;
    int       number;

    job.address = address;
    job.data    = '0;
    job.order   = 0;
    number      = reads_issued;
    read_jobs.push_back(job);
    reads_issued++;
    wait (reads_done > number);
    data     = read_data[number];
    response = read_response[number];
    read_data.delete(number);
    read_response.delete(number);
  endtask

  // Register access with the model kept up to date. An expected response of
  // -1 is not checked.
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input int expected_response = 0, output logic [1:0] response);
    int channel;
    int row;

    channel = (address - REG_CREDIT_DEPTH) >> 2;
    if (address >= REG_CREDIT_DEPTH && address < REG_CREDIT_DEPTH + 64)
      depth_begin(channel, data[5:0]);

    if (address[11:2] == REG_PORT_ENABLE[11:2])
      enable_pending = data[7:0] & ~model_enable;
    cfg_write(address, data, rng.below(3), response);
    enable_pending = '0;
    if (expected_response >= 0 && response !== 2'(expected_response))
      fail($sformatf("write %h to %h: response %b, expected %b", data, address, response, 2'(expected_response)));

    if (response == RESP_OKAY) begin
      if (address[11:2] == REG_PORT_ENABLE[11:2]) begin
        for (int i = 0; i < PORTS; i++)
          if (model_enable[i] && !data[i])
            disable_after[i] = $realtime + DISABLE_CYCLES * port_period;
        model_enable = data[7:0];
      end
      if (address >= REG_HASH_MASK && address < REG_HASH_MASK + 4 * HASH_ROWS) begin
        row = (address - REG_HASH_MASK) >> 2;
        sb.set_row(row, data[22:0]);
      end
      if (address >= REG_PORT_ERR && address < REG_PORT_ERR + 4 * PORTS)
        bad_accepted[(address - REG_PORT_ERR) >> 2] = 0;
    end

    if (address >= REG_CREDIT_DEPTH && address < REG_CREDIT_DEPTH + 64) begin
      if (response == RESP_OKAY)
        depth_register[channel] = data[5:0];
      else
        depth_new[channel] = depth_old[channel];
      depth_end(channel);
    end
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;

    reg_write(address, data, RESP_OKAY, response);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value,
                             input logic [1:0] expected_response = RESP_OKAY);
    logic [31:0] data;
    logic [1:0]  response;

    cfg_read(address, data, response);
    if (response !== expected_response || data !== value)
      fail($sformatf("read of %h gave %h (%b), expected %h (%b)", address, data, response,
                     value, expected_response));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;

    cfg_read(address, data, response);
    if (response !== RESP_OKAY)
      fail($sformatf("read of %h gave response %b", address, response));
  endtask

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  task automatic wait_core(input int cycles);
    #(real'(cycles) * core_period);
  endtask

  localparam int QUEUE_ENTRIES = 64;

  task automatic set_depth(input int channel, input int depth);
    write_ok(REG_CREDIT_DEPTH + 12'(4 * channel), 32'(depth));
  endtask

  task automatic program_random_matrix(input bit duplicate_rows = 1'b0);
    logic [22:0] value;

    for (int h = 0; h < HASH_ROWS; h++) begin
      value = 23'(rng.next());
      if (duplicate_rows && h == 1)
        value = sb.matrix[0];
      write_ok(REG_HASH_MASK + 12'(4 * h), 32'(value));
    end
  endtask

  task automatic enable_ports(input logic [7:0] mask);
    write_ok(REG_PORT_ENABLE, 32'(mask));
  endtask

  // Enabling takes effect within 20 p_clk cycles of the response, so a
  // waiting request is taken by the 21st edge.
  task automatic enable_and_check(input logic [7:0] mask, input string label);
    real response_time;

    for (int i = 0; i < PORTS; i++)
      watch_accept[i] = mask[i] && host_queue[i].size() != 0;
    enable_ports(mask);
    response_time = $realtime;
    #((DISABLE_CYCLES + 2.0) * port_period);
    for (int i = 0; i < PORTS; i++) begin
      if (watch_accept[i])
        fail($sformatf("%s: port %0d took no waiting request within 20 p_clk cycles of enabling", label, i));
      else if (mask[i] && watched_accept[i] > response_time + (DISABLE_CYCLES + 1.0) * port_period + 0.001)
        fail($sformatf("%s: port %0d took its waiting request %0.3f ns after the enable response",
                       label, i, watched_accept[i] - response_time));
      watch_accept[i] = 1'b0;
    end
  endtask

  task automatic wait_ports_idle();
    logic [31:0] idle;

    for (int n = 0; n < 200; n++) begin
      read_value(REG_PORT_IDLE, idle);
      if (idle == 32'hFF)
        return;
    end
    fail($sformatf("PORT_IDLE %h long after disabling every port", idle));
  endtask

  task automatic wait_hosts_empty(input int limit_cycles);
    for (int n = 0; n < limit_cycles; n++) begin
      bit empty;

      empty = 1'b1;
      for (int i = 0; i < PORTS; i++)
        if (host_queue[i].size() != 0)
          empty = 1'b0;
      if (empty)
        return;
      wait_core(1);
    end
    fail("host requests not taken in time");
  endtask

  task automatic wait_drain(input int limit_cycles, input string label);
    real start;

    start = $realtime;
    forever begin
      wait_core(16);
      if (sb.required_pending() == 0 && $realtime - sb.last_command_time > 32.0 * mem_period &&
          $realtime - start > 16.0 * core_period)
        return;
      if ($realtime - start > real'(limit_cycles) * core_period) begin
        fail($sformatf("%s: %0d bursts still pending after %0d core cycles", label,
                       sb.required_pending(), limit_cycles));
        return;
      end
    end
  endtask

  task automatic stop_streams();
    stream = '0;
    wait_core(4);
  endtask

  task automatic push_directed(input int per_channel);
    for (int n = 0; n < per_channel; n++)
      for (int c = 0; c < CHANNELS; c++)
        host_queue[(c + n) % PORTS].push_back(rng.directed(c, 0, sb.matrix));
  endtask

  // Credits are held, so every channel must take exactly its depth.
  task automatic check_credit_fill(input string label);
    stop_streams();
    wait_drain(3000, {label, " drain before credit fill"});
    credit_hold = '1;
    push_directed(DEPTH_RESET + 4);
    wait_hosts_empty(2000);
    wait_core(200);
    for (int c = 0; c < CHANNELS; c++)
      if (outstanding[c] != depth_allowed(c, $realtime))
        fail($sformatf("%s: ch%0d took %0d commands with credits held, depth %0d (credit lost or gained)",
                       label, c, outstanding[c], depth_allowed(c, $realtime)));
    credit_hold = '0;
    wait_drain(3000, {label, " drain after credit fill"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void core_reset_model();
    model_enable  = '0;
    sb.clear_matrix();
    for (int i = 0; i < PORTS; i++) begin
      bad_accepted[i]  = 0;
      disable_after[i] = $realtime;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      depth_register[c] = DEPTH_RESET;
      depth_begin(c, DEPTH_RESET);
    end
  endfunction

  // Commands in queues, tables, slots and FIFOs are discarded. Only an output
  // register whose credit was taken may still send, within a few cycles.
  task automatic core_reset_pulse();
    core_rst_n      = 1'b0;
    core_reset_time = $realtime;
    sb.mark_pending(-1, 1'b0, $realtime + 4.0 * mem_period);
    core_reset_model();
    #(16.0 * core_period);
    core_rst_n = 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      depth_end(c);
  endtask

  task automatic mem_reset_pulse(input bit queues_settled);
    mem_rst_n = 1'b0;
    sb.mark_pending(-1, 1'b0, queues_settled ? $realtime : 0.0);
    for (int c = 0; c < CHANNELS; c++) begin
      depth_begin(c, depth_register[c]);
      depth_old[c] = DEPTH_RESET;
    end
    #(8.0 * mem_period);
    mem_rst_n = 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      depth_end(c);
  endtask

  task automatic port_reset_pulse(input int port);
    p_rst_n[port]         = 1'b0;
    port_reset_time[port] = $realtime;
    sb.mark_pending(port, 1'b1, 0.0);
    #(8.0 * port_period);
    p_rst_n[port] = 1'b1;
  endtask

  // Every reset at its own minimum length, each starting up to 3 ns apart.
  task automatic all_reset_pulse(input bit queues_settled);
    real core_start;
    real mem_start;
    real port_start [PORTS];
    real start;

    start      = $realtime;
    core_start = rng.fraction() * 3.0;
    mem_start  = rng.fraction() * 3.0;
    for (int i = 0; i < PORTS; i++)
      port_start[i] = rng.fraction() * 3.0;

    fork
      begin
        #(core_start);
        core_reset_pulse();
      end
      begin
        #(mem_start);
        mem_reset_pulse(queues_settled);
      end
    join_none
    for (int i = 0; i < PORTS; i++) begin
      automatic int  port  = i;
      automatic real delay = port_start[i];

      fork
        begin
          #(delay);
          port_reset_pulse(port);
        end
      join_none
    end
    #(3.0 + 16.0 * core_period + 1.0);
  endtask

  // Fills every queue with credits held and lets the partitions empty, so
  // that all pending bursts sit in queues when the reset comes.
  task automatic settle_into_queues(input int per_channel);
    stop_streams();
    wait_drain(3000, "drain before settling");
    credit_hold = '1;
    push_directed(per_channel);
    wait_hosts_empty(3000);
    wait_core(250);
    for (int c = 0; c < CHANNELS; c++)
      if (outstanding[c] != depth_allowed(c, $realtime))
        fail($sformatf("ch%0d: %0d outstanding with credits held, depth %0d", c, outstanding[c],
                       depth_allowed(c, $realtime)));
  endtask

  task automatic check_quiet_after_idle_reset(input string label, input int which);
    int previous;

    stop_streams();
    wait_drain(3000, {label, " drain"});
    wait_core(120);
    previous = sb.commands_checked;
    case (which)
      0: core_reset_pulse();
      1: mem_reset_pulse(1'b1);
      default: port_reset_pulse(which - 2);
    endcase
    wait_core(300);
    if (sb.commands_checked != previous)
      fail($sformatf("%s: %0d commands came out after a reset from idle", label, sb.commands_checked - previous));
  endtask

  // ==========================================================================
  // Start and end of a run
  // ==========================================================================

  task automatic start_run();
    real release_at [PORTS + 2];

    #(20.0 * core_period);
    judge_outputs = 1'b1;
    #(12.0 * core_period);
    for (int i = 0; i < PORTS + 2; i++)
      release_at[i] = rng.fraction() * 3.0;
    for (int i = 0; i < PORTS + 2; i++) begin
      automatic int  which = i;
      automatic real delay = release_at[i];

      fork
        begin
          #(delay);
          if (which == PORTS)
            core_rst_n = 1'b1;
          else if (which == PORTS + 1)
            mem_rst_n = 1'b1;
          else
            p_rst_n[which] = 1'b1;
        end
      join_none
    end
    #(3.5);
    repeat (2) @(posedge cfg_clk_out);
  endtask

  task automatic finish_run();
    sb.check_leftovers($realtime);
    if (ready_in_reset != 0)
      $display("ERROR req_ready was 1 at %0d p_clk edges inside a reset, %0d requests taken there, latest at edge %0d of the reset",
               ready_in_reset, accepted_in_reset, ready_latest_edge);
    $display("RUN %s: %0.0f ns, %0d requests, %0d with bad parity, %0d bursts expected, %0d commands checked, %0d discarded by resets, %0d errors",
             test_name, $realtime, sb.requests_accepted, sb.bad_requests, sb.bursts_expected, sb.commands_checked,
             sb.bursts_discarded, sb.errors);
    if (sb.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic test_workload();
    real rate;
    real cycles;

    program_random_matrix();
    enable_ports(8'hFF);
    stream = '1;
    wait_core(500);

    sb.window_start    = $realtime;
    sb.window_commands = 0;
    sb.window_end      = 1.0e12;
    wait_core(4100);
    sb.window_end = $realtime;
    cycles     = (sb.window_end - sb.window_start) / core_period;
    $display("FIGURE load_start_ns %0.3f", sb.window_start);
    $display("FIGURE load_end_ns %0.3f", sb.window_end);

    // Commands launched in the window's last cycle are seen one edge later.
    wait_core(2);
    rate = real'(sb.window_commands) / cycles;
    $display("FIGURE bursts_per_cycle %0.4f", rate);
    note($sformatf("%0d bursts in %0.0f core cycles", sb.window_commands, cycles));
    if (rate < 7.95)
      fail($sformatf("throughput %0.4f bursts per core cycle, below 7.95", rate));

    stop_streams();
    wait_drain(3000, "workload");
    idle_window();
  endtask

  // Quiet window for the idle power figure: every port enabled with nothing
  // valid, every queue empty and every credit returned, long enough for the
  // regional gates to close. Nothing may leave, every port stays ready, and
  // traffic afterwards must wake the block.
  localparam int IDLE_SETTLE_CYCLES = 64;
  localparam int IDLE_WINDOW_CYCLES = 1024;

  task automatic idle_window();
    int  previous;
    real start;

    wait_core(IDLE_SETTLE_CYCLES);
    if (model_enable != 8'hFF)
      fail($sformatf("idle window: ports enabled %h, expected ff", model_enable));
    for (int i = 0; i < PORTS; i++)
      if (host_queue[i].size() != 0 || req_valid[i])
        fail($sformatf("idle window: port %0d still has a request", i));
    for (int c = 0; c < CHANNELS; c++)
      if (outstanding[c] != 0 || credit_due[c].size() != 0)
        fail($sformatf("idle window: ch%0d has %0d commands outstanding, %0d credits due",
                       c, outstanding[c], credit_due[c].size()));
    if (sb.required_pending() != 0)
      fail($sformatf("idle window: %0d bursts still pending", sb.required_pending()));

    // Quiet window
    previous      = sb.commands_checked;
    idle_commands = 0;
    start         = $realtime;
    idle_watch    = 1'b1;
    $display("FIGURE idle_start_ns %0.3f", start);
    wait_core(IDLE_WINDOW_CYCLES);
    idle_watch = 1'b0;
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    if (idle_commands != 0 || sb.commands_checked != previous)
      fail($sformatf("idle window: %0d commands left the block with no request accepted", idle_commands));
    for (int i = 0; i < PORTS; i++)
      if (idle_not_ready[i] != 0)
        fail($sformatf("idle window: p%0d_req_ready was 0 at %0d p_clk edges while enabled and empty",
                       i, idle_not_ready[i]));
    note($sformatf("idle window of %0.0f core cycles", ($realtime - start) / core_period));

    // Registers after the window
    read_expect(REG_PORT_IDLE, 32'h0);
    read_expect(REG_HASH_STATUS, 32'h0);
    for (int i = 0; i < PORTS; i++)
      read_expect(REG_PORT_ERR + 12'(4 * i), 32'h0);

    // Wake from idle
    previous = sb.commands_checked;
    push_directed(1);
    wait_hosts_empty(400);
    wait_drain(2000, "wake after the idle window");
    if (sb.commands_checked - previous != CHANNELS)
      fail($sformatf("wake after the idle window: %0d of %0d commands came out",
                     sb.commands_checked - previous, CHANNELS));
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  // Least time from a request's acceptance to its first command at the
  // channel port, for an isolated request after an idle gap at the nominal
  // clocks. It is the measured minimum less 0.3 ns, and every gate's wake-up
  // cycle is inside it.
  localparam real LATENCY_FLOOR_NS = 10.26;
  localparam int  LATENCY_ROUNDS   = 64;

  // A queue that filled while its channel was stopped and then drained on
  // mem_clk, with no burst waiting for its group, takes the next isolated
  // request. The write side's copy of the read pointer runs on the group's
  // gated clock, so a gate that closed while the queue was full would wake
  // up with the queue still refusing writes.
  localparam int STALE_ROUNDS = 8;

  task automatic stale_pointer_round(input int round);
    int channel;
    int port;
    int sent;
    int previous;

    channel = 4 * (round % GROUPS) + rng.below(4);
    port    = rng.below(PORTS);

    // Fill, with every burst in the queue and no slot left valid
    set_depth(channel, 0);
    wait_core(40);
    sent = channel_commands[channel];
    for (int n = 0; n < QUEUE_ENTRIES; n++)
      host_queue[(port + n) % PORTS].push_back(rng.directed(channel, 0, sb.matrix));
    wait_hosts_empty(400);
    wait_core(100);
    if (channel_commands[channel] != sent)
      fail($sformatf("stale pointer round %0d: ch%0d sent %0d commands at depth 0", round, channel,
                     channel_commands[channel] - sent));

    // Drain with nothing waiting for the group
    set_depth(channel, DEPTH_RESET);
    for (int n = 0; n < 400 && sb.required_pending() != 0; n++)
      wait_core(1);
    if (sb.required_pending() != 0)
      fail($sformatf("stale pointer round %0d: ch%0d did not drain", round, channel));
    wait_core(40 + rng.below(16));

    // Isolated request to the drained queue
    #(rng.fraction() * core_period);
    port     = rng.below(PORTS);
    previous = accept_count[port];
    sb.probe = 1'b1;
    host_queue[port].push_back(rng.directed(channel, 0, sb.matrix));
    wait (accept_count[port] != previous);
    sb.probe = 1'b0;
    for (int n = 0; n < 200 && sb.required_pending() != 0; n++)
      wait_core(1);
    if (sb.required_pending() != 0)
      fail($sformatf("stale pointer round %0d: burst still pending after 200 core cycles", round));
  endtask

  task automatic test_latency();
    int  stale_worst;
    int  cycles;
    int  port;
    int  histogram [32];
    real low;
    real high;
    real value;
    int  below_floor;

    program_random_matrix();
    enable_ports(8'hFF);
    sb.probe = 1'b1;

    // Four ports at once, each to its own queue group, so that no sample
    // finds a gate opened by another. Every port meets every group twice in
    // each eight rounds.
    for (int round = 0; round < LATENCY_ROUNDS; round++) begin
      wait_core(24 + rng.below(16));
      #(rng.fraction() * core_period);
      for (int group = 0; group < GROUPS; group++) begin
        port = (round + 2 * group) % PORTS;
        host_queue[port].push_back(rng.directed(4 * group + rng.below(4), 0, sb.matrix));
      end
      for (int n = 0; n < 200 && sb.required_pending() != 0; n++)
        wait_core(1);
      if (sb.required_pending() != 0)
        fail($sformatf("latency round %0d: bursts still pending after 200 core cycles", round));
    end
    wait_drain(2000, "latency");
    sb.probe = 1'b0;

    for (int round = 0; round < STALE_ROUNDS; round++)
      stale_pointer_round(round);
    wait_drain(2000, "latency after drained queues");

    // Distribution in quarter nanoseconds
    foreach (histogram[b])
      histogram[b] = 0;
    low         = 1.0e9;
    high        = 0.0;
    below_floor = 0;
    foreach (sb.latency_ns[n]) begin
      value = sb.latency_ns[n];
      if (value < low)
        low = value;
      if (value > high)
        high = value;
      histogram[int'($floor((value - 8.0) * 4.0)) & 31]++;
      if (value < LATENCY_FLOOR_NS) begin
        below_floor++;
        if (below_floor <= 4)
          fail($sformatf("port %0d ch%0d: first command %0.3f ns after acceptance, floor %0.3f ns",
                         sb.latency_port[n], sb.latency_channel[n], value, LATENCY_FLOOR_NS));
      end
    end
    if (below_floor > 4)
      fail($sformatf("%0d first commands in all below the latency floor", below_floor));
    foreach (histogram[b])
      if (histogram[b] != 0)
        $display("LATENCY %6.2f ns to %6.2f ns  %0d", 8.0 + real'(b) / 4.0, 8.0 + real'(b + 1) / 4.0, histogram[b]);

    $display("FIGURE first_burst_cycles %0d", sb.latency_worst);
    note($sformatf("%0d samples, acceptance to channel port %0.3f ns to %0.3f ns, queue write within %0d core cycles (mean %0.2f), worst at %s",
                   sb.latency_samples, low, high, sb.latency_worst, sb.latency_sum / real'(sb.latency_samples),
                   sb.latency_worst_at));
    if (sb.latency_samples != LATENCY_ROUNDS * GROUPS + STALE_ROUNDS)
      fail($sformatf("%0d latency samples, expected %0d", sb.latency_samples,
                     LATENCY_ROUNDS * GROUPS + STALE_ROUNDS));
    if (sb.latency_worst > 13)
      fail($sformatf("first burst %0d core cycles after acceptance, limit 13", sb.latency_worst));

    // Requests to drained queues, the last samples taken
    stale_worst = 0;
    for (int n = LATENCY_ROUNDS * GROUPS; n < sb.latency_ns.size(); n++) begin
      cycles = int'($ceil((sb.latency_ns[n] - 3.0 * mem_period) / core_period - 1.0e-6));
      if (cycles > stale_worst)
        stale_worst = cycles;
      if (cycles > 13)
        fail($sformatf("port %0d ch%0d after its queue filled and drained: first command %0.3f ns after acceptance, queue write within %0d core cycles, limit 13",
                       sb.latency_port[n], sb.latency_channel[n], sb.latency_ns[n], cycles));
    end
    note($sformatf("%0d requests to queues that filled and drained: queue write within %0d core cycles",
                   STALE_ROUNDS, stale_worst));
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================

  task automatic test_reset_core();
    program_random_matrix();
    enable_ports(8'hFF);
    bad_per_mille = 20;
    stream = '1;

    // Mid-traffic, from random start states
    for (int n = 0; n < 3; n++) begin
      wait_core(150 + rng.below(400));
      #(rng.fraction() * core_period);
      note("core reset in mid-traffic");
      core_reset_pulse();
      if (n == 1) begin
        program_random_matrix();
      end
      enable_and_check(8'hFF, "first access after core reset");
      wait_core(200);
    end

    // Credits outstanding and commands in queues
    settle_into_queues(30);
    note("core reset with credits outstanding and queues full");
    core_reset_pulse();
    credit_hold = '0;
    wait_drain(3000, "after core reset with credits outstanding");
    enable_ports(8'hFF);

    // From idle with every gate closed
    check_quiet_after_idle_reset("core reset from idle", 0);
    enable_ports(8'hFF);
    check_credit_fill("after core resets");
  endtask

  // ==========================================================================
  // Run: memory reset
  // ==========================================================================

  task automatic test_reset_mem();
    program_random_matrix();
    enable_ports(8'hFF);
    stream = '1;

    // Mid-traffic, where bursts accepted during the reset must all come out
    for (int n = 0; n < 3; n++) begin
      wait_core(150 + rng.below(400));
      credit_hold = 16'(rng.next());
      wait_core(rng.below(20));
      #(rng.fraction() * mem_period);
      note("mem reset in mid-traffic");
      mem_reset_pulse(1'b0);
      credit_hold = '0;
      wait_core(200);
    end

    // Credits outstanding and commands in queues
    settle_into_queues(30);
    note("mem reset with credits outstanding and queues full");
    mem_reset_pulse(1'b1);
    credit_hold = '0;
    wait_drain(3000, "after mem reset with credits outstanding");

    check_quiet_after_idle_reset("mem reset from idle", 1);
    check_credit_fill("after mem resets");
  endtask

  // ==========================================================================
  // Run: port resets
  // ==========================================================================

  task automatic test_reset_port();
    int  order [PORTS];
    int  previous;
    int  swap;
    int  other;
    real released;

    program_random_matrix();
    enable_ports(8'hFF);
    bad_per_mille = 10;
    stream = '1;

    for (int i = 0; i < PORTS; i++)
      order[i] = i;
    for (int i = PORTS - 1; i > 0; i--) begin
      other        = rng.below(i + 1);
      swap         = order[i];
      order[i]     = order[other];
      order[other] = swap;
    end

    for (int n = 0; n < PORTS; n++) begin
      wait_core(60 + rng.below(200));
      #(rng.fraction() * port_period);
      port_reset_pulse(order[n]);
      released = $realtime;
      watch_accept[order[n]] = 1'b1;
      wait_core(40);
      if (watch_accept[order[n]])
        fail($sformatf("port %0d took no request within 40 cycles of its reset", order[n]));
      else
        note($sformatf("p_rst_n%0d in mid-traffic, first access %0.1f p_clk cycles after it ended", order[n],
                       (watched_accept[order[n]] - released) / port_period));
      watch_accept[order[n]] = 1'b0;
    end

    // Write side out of reset a core cycle ahead of the read side
    for (int i = 0; i < PORTS; i += 2)
      port_reset_early_release(i);

    // Each port reset alone from idle, with every gate closed
    stop_streams();
    wait_drain(3000, "port resets drain");
    wait_core(60);
    previous = sb.commands_checked;
    for (int i = 0; i < PORTS; i++) begin
      port_reset_pulse(i);
      wait_core(24);
    end
    wait_core(100);
    if (sb.commands_checked != previous)
      fail($sformatf("%0d commands came out after port resets from idle", sb.commands_checked - previous));

    stream = '1;
    wait_core(200);
    stop_streams();
    wait_drain(3000, "port resets");
  endtask

  // Early write-side release
  // The even ports run 0.5% faster than core_clk in this run, so their edges
  // slide past core_clk's by about 5 ps per cycle. The reset is released
  // just after a core_clk edge that the port's next edge follows within
  // 6 ps. Two port edges later the write side is out of reset, while the
  // read side's synchronizer has seen only one core_clk edge.
  localparam real EARLY_GAP_MIN = 0.0015;
  localparam real EARLY_GAP_MAX = 0.0065;

  task automatic port_reset_early_release(input int port);
    real next_edge;
    real released;
    int  previous;
    bit  aligned;

    if (port_pin_period[port] >= core_pin_period)
      fail($sformatf("port %0d: p_clk must be faster than core_clk for an early release", port));
    p_rst_n[port]         = 1'b0;
    port_reset_time[port] = $realtime;
    sb.mark_pending(port, 1'b1, 0.0);
    #(8.0 * port_period);

    aligned = 1'b0;
    for (int n = 0; n < 400 && !aligned; n++) begin
      @(posedge core_clk);
      next_edge = last_port_edge[port] + port_edge_step[port];
      aligned   = next_edge - $realtime >= EARLY_GAP_MIN && next_edge - $realtime <= EARLY_GAP_MAX;
    end
    if (!aligned)
      fail($sformatf("port %0d: no p_clk edge within %0.4f ns after a core_clk edge", port, EARLY_GAP_MAX));
    #0.001;
    p_rst_n[port] = 1'b1;
    released      = $realtime;
    previous      = accept_count[port];
    wait_core(40);
    if (accept_count[port] == previous)
      fail($sformatf("port %0d took no request within 40 cycles of an early write-side release", port));
    else
      note($sformatf("p_rst_n%0d released %0.3f ns before a p_clk edge", port, next_edge - released));
  endtask

  // ==========================================================================
  // Run: all resets together
  // ==========================================================================

  task automatic test_reset_all();
    program_random_matrix();
    enable_ports(8'hFF);
    bad_per_mille = 10;
    stream = '1;

    for (int n = 0; n < 2; n++) begin
      wait_core(200 + rng.below(400));
      #(rng.fraction() * core_period);
      note("all resets together in mid-traffic");
      all_reset_pulse(1'b0);
      program_random_matrix();
      enable_and_check(8'hFF, "first access after all resets");
    end

    settle_into_queues(30);
    note("all resets together with credits outstanding");
    all_reset_pulse(1'b1);
    credit_hold = '0;
    enable_and_check(8'hFF, "first access after all resets");
    check_credit_fill("after all resets");
  endtask

  // ==========================================================================
  // Run: reset swept over one request's passage
  // ==========================================================================

  task automatic test_reset_sweep();
    int       steps;
    int       port;
    int       previous;
    real      accepted;
    request_t follower;

    enable_ports(8'hFF);
    for (int kind = 0; kind < 3; kind++) begin
      steps = (kind == 2) ? 8 : 16;
      for (int step = 0; step < steps; step++) begin
        wait_drain(3000, "sweep gap");
        wait_core(8);
        port   = (step + kind) % PORTS;
        previous = accept_count[port];
        host_queue[port].push_back(rng.directed(rng.below(CHANNELS), 3, sb.matrix));
        wait (accept_count[port] != previous);
        accepted = last_accept[port];

        // Assert the reset a given number of cycles into the passage, and
        // present the next request so that it is taken as soon as possible.
        case (kind)
          0: #(accepted + (real'(step) + 0.3) * core_period - $realtime);
          1: #(accepted + (real'(step) + 0.3) * mem_period - $realtime);
          default: #(accepted + (real'(step) + 0.3) * port_period - $realtime);
        endcase
        follower = rng.directed(rng.below(CHANNELS), rng.below(4), sb.matrix);
        host_queue[port].push_back(follower);
        previous = accept_count[port];
        case (kind)
          0: begin
            core_reset_pulse();
            enable_ports(8'hFF);
          end
          1: mem_reset_pulse(1'b0);
          default: port_reset_pulse(port);
        endcase
        wait_core(30);
        if (accept_count[port] == previous)
          fail($sformatf("sweep kind %0d step %0d: port %0d took no request after the reset", kind, step, port));
      end
    end
    wait_drain(3000, "sweep");
  endtask

  // ==========================================================================
  // Run: resets a few picoseconds before a capturing edge
  // ==========================================================================

  // Each reset falls 2 to 9 ps before an edge of the clock that captures a
  // read: core_clk for a port reset, where the split reads the port FIFO,
  // and mem_clk for a core or memory reset, where the channels read their
  // queues. A zero-delay simulation samples every register cleanly at that
  // edge. An outer bench that models the crossing inside the device
  // (tests/cases/reset_crossing_tb.sv) is triggered 1 ps before each reset
  // by crossing_ahead. It sets crossing_skip to move the reset to a later
  // edge until a read is under way, gives the port FIFO's fill and keeps the
  // counts below.
  event                crossing_ahead;
  int                  crossing_reset      = 0;
  bit                  crossing_skip       = 1'b0;
  int                  crossing_fifo_words = -1;
  bit                  crossing_model      = 1'b0;
  int                  crossing_reads      = 0;
  int                  crossing_injections = 0;
  logic [PORTS-1:0]    crossing_ports      = '0;
  logic [CHANNELS-1:0] crossing_channels   = '0;

  localparam int CROSSING_PORT_RESETS = 24;
  localparam int CROSSING_CORE_RESETS = 10;
  localparam int CROSSING_MEM_RESETS  = 8;
  localparam int CROSSING_TRIES       = 400;

  // An edge within a register's setup time of the reset counts as before
  // it, so the split may still read at the first two core_clk edges.
  localparam int CROSSING_LATE_READS  = 2;

  // Requests of a port still open when its reset fell, in acceptance order
  int  open_request  [$];
  int  reset_port    [$];
  int  reset_words   [$];
  int  reset_first   [$];
  int  reset_count   [$];
  real reset_at      [$];
  int  request_mark  [PORTS] = '{default: 0};
  int  crossings     = 0;
  int  reads_lost    = 0;
  int  reads_partial = 0;
  int  reads_late    = 0;
  int  false_parity  = 0;

  // A p_clk edge within a few ps of a reset covering the port FIFO would
  // meet the reset in the host model, or change the FIFO's fill after it
  // was read.
  function automatic bit port_edge_near(input int port);
    real next_edge;

    next_edge = last_port_edge[port] + port_pin_period[port];
    return next_edge < $realtime + 0.004 || $realtime - last_port_edge[port] < 0.002;
  endfunction

  // Stops 1 ps before the reset, which falls 2 to 9 ps before the edge
  task automatic crossing_place(input int which, output bit placed);
    real period;
    real lead;
    bit  near;

    placed = 1'b0;
    for (int n = 0; n < CROSSING_TRIES && !placed; n++) begin
      if (which < PORTS) begin
        @(posedge core_clk);
        period = core_pin_period;
      end else begin
        @(posedge mem_clk);
        period = mem_pin_period;
      end
      lead = 0.001 * real'(2 + rng.below(8));
      #(period - lead - 0.001);

      near = 1'b0;
      for (int i = 0; i < PORTS; i++)
        if ((which == i || which == PORTS) && port_edge_near(i))
          near = 1'b1;
      if (near)
        continue;

      crossing_reset      = which;
      crossing_skip       = 1'b0;
      crossing_fifo_words = -1;
      -> crossing_ahead;
      #0.001;
      placed = !crossing_skip;
    end
    if (placed)
      crossings++;
    else
      fail($sformatf("%s: no edge with a read under way in %0d tries",
                     which < PORTS ? $sformatf("p_rst_n%0d", which) : which == PORTS ? "core_rst_n" : "mem_rst_n",
                     CROSSING_TRIES));
  endtask

  task automatic crossing_port_reset(input int port);
    bit placed;

    crossing_place(port, placed);
    if (!placed)
      return;

    reset_port.push_back(port);
    reset_words.push_back(crossing_fifo_words);
    reset_first.push_back(open_request.size());
    reset_at.push_back($realtime);
    for (int r = request_mark[port]; r < sb.requests.size(); r++)
      if (sb.requests[r].port == port && sb.requests[r].seen < sb.requests[r].bursts)
        open_request.push_back(r);
    reset_count.push_back(open_request.size() - reset_first[$]);
    request_mark[port] = sb.requests.size();
    port_reset_pulse(port);
  endtask

  // A request read before the reset comes out in full. Those still in the
  // FIFO come out in full or not at all, in order, and only the first
  // CROSSING_LATE_READS of them at all.
  task automatic check_port_outcomes();
    int  request;
    int  words;
    int  count;
    int  seen;
    int  bursts;
    int  late;
    bit  in_fifo;
    bit  dropped;
    int  read_whole;
    int  fifo_words;
    int  fifo_whole;

    read_whole = 0;
    fifo_words = 0;
    fifo_whole = 0;
    for (int e = 0; e < reset_port.size(); e++) begin
      words   = reset_words[e];
      count   = reset_count[e];
      late    = 0;
      dropped = 1'b0;
      if (words > count)
        fail($sformatf("p_rst_n%0d at %0.3f ns: FIFO held %0d words with %0d requests of the port open",
                       reset_port[e], reset_at[e], words, count));

      for (int j = 0; j < count; j++) begin
        request = open_request[reset_first[e] + j];
        seen    = sb.requests[request].seen;
        bursts  = sb.requests[request].bursts;
        in_fifo = words >= 0 && j >= count - words;

        if (seen != 0 && seen != bursts) begin
          reads_partial++;
          fail($sformatf("p_rst_n%0d at %0.3f ns: request accepted at %0.3f ns came out in part, %0d of %0d bursts",
                         reset_port[e], reset_at[e], sb.requests[request].accepted, seen, bursts));
        end else if (words >= 0 && !in_fifo && seen != bursts) begin
          reads_lost++;
          fail($sformatf("p_rst_n%0d at %0.3f ns: request accepted at %0.3f ns and read before the reset never came out",
                         reset_port[e], reset_at[e], sb.requests[request].accepted));
        end else if (seen == bursts && dropped) begin
          reads_late++;
          fail($sformatf("p_rst_n%0d at %0.3f ns: request accepted at %0.3f ns came out after an earlier one was dropped",
                         reset_port[e], reset_at[e], sb.requests[request].accepted));
        end

        if (seen == bursts && in_fifo)
          late++;
        if (seen == bursts && words >= 0 && !in_fifo)
          read_whole++;
        if (seen == 0)
          dropped = 1'b1;
      end
      if (words > 0)
        fifo_words += words;
      fifo_whole += late;

      if (late > CROSSING_LATE_READS) begin
        reads_late++;
        fail($sformatf("p_rst_n%0d at %0.3f ns: %0d of the %0d requests in the FIFO came out",
                       reset_port[e], reset_at[e], late, words));
      end
    end
    if (crossing_model)
      note($sformatf("%0d port resets: %0d open requests read before them came out in full, %0d of %0d in the FIFOs came out",
                     reset_port.size(), read_whole, fifo_whole, fifo_words));
    else
      note($sformatf("%0d port resets: FIFO fill not known without the crossing model", reset_port.size()));
  endtask

  task automatic test_reset_crossing();
    bit          placed;
    logic [31:0] value;
    int          crossed [3];

    program_random_matrix();
    enable_ports(8'hFF);
    stream = '1;
    wait_core(200);

    // Port resets at a FIFO read
    for (int n = 0; n < CROSSING_PORT_RESETS; n++) begin
      wait_core(20 + rng.below(40));
      crossing_port_reset((n + rng.below(2)) % PORTS);
    end
    stop_streams();
    crossed[0] = crossing_injections;
    wait_drain(3000, "port resets at a FIFO read");
    check_port_outcomes();
    for (int i = 0; i < PORTS; i++) begin
      read_value(REG_PORT_ERR + 12'(4 * i), value);
      if (value != 32'(bad_accepted[i])) begin
        false_parity += int'(value) - bad_accepted[i];
        fail($sformatf("PORT_ERR%0d reads %0d after the port resets, with %0d requests of bad parity accepted",
                       i, value, bad_accepted[i]));
      end
    end

    // Core resets at a queue read
    stream = '1;
    for (int n = 0; n < CROSSING_CORE_RESETS; n++) begin
      wait_core(60 + rng.below(60));
      crossing_place(PORTS, placed);
      if (placed) begin
        core_reset_pulse();
        enable_ports(8'hFF);
      end
    end
    crossed[1] = crossing_injections - crossed[0];

    // Memory resets at a queue read
    for (int n = 0; n < CROSSING_MEM_RESETS; n++) begin
      wait_core(40 + rng.below(40));
      crossing_place(PORTS + 1, placed);
      if (placed)
        mem_reset_pulse(1'b0);
    end
    stop_streams();
    crossed[2] = crossing_injections - crossed[0] - crossed[1];
    wait_drain(3000, "resets at a queue read");

    note($sformatf("%0d resets a few ps before a capturing edge, %0d reads under way at them (ports %h, channels %h)",
                   crossings, crossing_reads, crossing_ports, crossing_channels));
    if (crossing_model)
      note($sformatf("registers crossed by the model: %0d at port resets, %0d at core resets, %0d at memory resets",
                     crossed[0], crossed[1], crossed[2]));
    else
      note("no crossing model attached");
    if (sb.repeated_commands + sb.unrequested_commands + false_parity + reads_lost + reads_partial + reads_late != 0) begin
      $display("ERROR reset crossing: %0d repeated and %0d unrequested commands, %0d false parity errors, %0d requests read before a port reset lost, %0d cut short, %0d out of order or read after it",
               sb.repeated_commands, sb.unrequested_commands, false_parity, reads_lost, reads_partial, reads_late);
      sb.errors++;
    end
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] value;
    logic [1:0]  response;
    int          sent [PORTS];
    real         response_time;
    logic [11:0] unused [11] = '{12'h010, 12'h03C, 12'h060, 12'h0AC, 12'h0B0, 12'h0B4, 12'h0B8, 12'h0BC,
                                 12'h100, 12'h800, 12'hFFC};

    // Reset values
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_PORT_ENABLE, 32'h0);
    read_expect(REG_PORT_IDLE, 32'hFF);
    read_expect(REG_HASH_STATUS, 32'h1);
    for (int i = 0; i < PORTS; i++)
      read_expect(REG_PORT_ERR + 12'(4 * i), 32'h0);
    for (int h = 0; h < HASH_ROWS; h++)
      read_expect(REG_HASH_MASK + 12'(4 * h), 32'h0);
    for (int c = 0; c < CHANNELS; c++)
      read_expect(REG_CREDIT_DEPTH + 12'(4 * c), 32'(DEPTH_RESET));

    // Address bits 1 and 0 are ignored
    read_expect(12'h003, ID_VALUE);
    read_expect(REG_HASH_STATUS | 12'h2, 32'h1);

    // Unused addresses
    foreach (unused[a]) begin
      read_expect(unused[a], 32'h0, RESP_DECERR);
      reg_write(unused[a], 32'hFFFF_FFFF, RESP_DECERR, response);
    end
    read_expect(REG_PORT_ENABLE, 32'h0);
    for (int h = 0; h < HASH_ROWS; h++)
      read_expect(REG_HASH_MASK + 12'(4 * h), 32'h0);
    read_expect(REG_CREDIT_DEPTH, 32'(DEPTH_RESET));

    // Write orders and reserved bits
    for (int order = 0; order < 3; order++) begin
      cfg_write(REG_HASH_MASK + 12'(4 * order), 32'hFFFF_FFFF, order, response);
      if (response !== RESP_OKAY)
        fail($sformatf("hash row %0d write with order %0d: response %b", order, order, response));
      sb.set_row(order, 23'h7F_FFFF);
      read_expect(REG_HASH_MASK + 12'(4 * order), 32'h007F_FFFF);
    end
    for (int h = 0; h < HASH_ROWS; h++)
      write_ok(REG_HASH_MASK + 12'(4 * h), 32'(rng.next()));
    for (int h = 0; h < HASH_ROWS; h++)
      read_expect(REG_HASH_MASK + 12'(4 * h), 32'(sb.matrix[h]));
    write_ok(REG_CREDIT_DEPTH + 12'd8, 32'hFFFF_FFC0);
    read_expect(REG_CREDIT_DEPTH + 12'd8, 32'h0);
    write_ok(REG_CREDIT_DEPTH + 12'd8, 32'hFFFF_FFFF);
    read_expect(REG_CREDIT_DEPTH + 12'd8, 32'h3F);
    write_ok(REG_CREDIT_DEPTH + 12'd8 | 12'h1, 32'(DEPTH_RESET));
    read_expect(REG_CREDIT_DEPTH + 12'd8, 32'(DEPTH_RESET));
    write_ok(REG_PORT_ENABLE, 32'hFFFF_FF00);
    read_expect(REG_PORT_ENABLE, 32'h0);

    // Read-only registers keep their values
    cfg_write(REG_ID, 32'h0, 0, response);
    cfg_write(REG_PORT_IDLE, 32'h0, 1, response);
    cfg_write(REG_HASH_STATUS, 32'h0, 2, response);
    read_expect(REG_ID, ID_VALUE);
    read_expect(REG_PORT_IDLE, 32'hFF);
    read_expect(REG_HASH_STATUS, 32'h1);

    // A read and a write at once
    fork
      write_ok(REG_HASH_MASK + 12'd40, 32'h0012_3456);
      read_expect(REG_ID, ID_VALUE);
    join
    read_expect(REG_HASH_MASK + 12'd40, 32'h0012_3456);

    // Disabled ports take nothing
    for (int i = 0; i < PORTS; i++)
      host_queue[i].push_back(rng.directed(rng.below(CHANNELS), rng.below(4), sb.matrix));
    wait_core(40);
    for (int i = 0; i < PORTS; i++)
      if (accept_count[i] != 0)
        fail($sformatf("port %0d took a request while disabled after reset", i));

    // Enable, then idle falls
    enable_and_check(8'hFF, "enable");
    read_expect(REG_PORT_IDLE, 32'h0);
    read_expect(REG_HASH_STATUS, 32'h0);
    reg_write(REG_HASH_MASK, 32'h1, RESP_SLVERR, response);
    read_expect(REG_HASH_MASK, 32'(sb.matrix[0]));

    // Parity errors counted per port
    for (int i = 0; i < PORTS; i++) begin
      sent[i] = 1 + rng.below(5);
      for (int n = 0; n < sent[i]; n++) begin
        host_queue[i].push_back(rng.request(1'b1));
        host_queue[i].push_back(rng.request(1'b0));
      end
    end
    wait_hosts_empty(1000);
    wait_core(100);
    for (int i = 0; i < PORTS; i++) begin
      if (bad_accepted[i] != sent[i])
        fail($sformatf("port %0d: bench counted %0d bad requests, sent %0d", i, bad_accepted[i], sent[i]));
      read_expect(REG_PORT_ERR + 12'(4 * i), 32'(sent[i]));
    end

    // Writes to other registers leave the counters alone
    write_ok(REG_PORT_ENABLE, 32'hFF);
    for (int c = 0; c < CHANNELS; c++)
      write_ok(REG_CREDIT_DEPTH + 12'(4 * c), 32'(DEPTH_RESET));
    for (int h = 0; h < HASH_ROWS; h++)
      reg_write(REG_HASH_MASK + 12'(4 * h), 32'(sb.matrix[h]), RESP_SLVERR, response);
    for (int i = 0; i < PORTS; i++)
      read_expect(REG_PORT_ERR + 12'(4 * i), 32'(sent[i]));

    // A clear reaches its own counter only
    for (int i = 0; i < PORTS; i += 2) begin
      write_ok(REG_PORT_ERR + 12'(4 * i), rng.next());
      sent[i] = 0;
      for (int j = 0; j < PORTS; j++)
        read_expect(REG_PORT_ERR + 12'(4 * j), 32'(sent[j]));
    end

    // Disable under traffic, then idle rises
    bad_per_mille = 50;
    stream = '1;
    wait_core(200);
    enable_ports(8'h00);
    response_time = $realtime;
    stop_streams();
    for (int n = 0; n < 200; n++) begin
      read_value(REG_PORT_IDLE, value);
      if (value == 32'hFF)
        break;
    end
    if (value != 32'hFF)
      fail($sformatf("PORT_IDLE %h long after disabling every port", value));
    read_expect(REG_HASH_STATUS, 32'h1);
    note($sformatf("ports idle %0.1f core cycles after the disable response",
                   ($realtime - response_time) / core_period));
    wait_drain(3000, "registers");
    for (int i = 0; i < PORTS; i++)
      read_expect(REG_PORT_ERR + 12'(4 * i), 32'(bad_accepted[i]));
    enable_and_check(8'h5A, "partial enable");
    read_expect(REG_PORT_IDLE, 32'hA5);
    enable_ports(8'h00);
    wait_drain(3000, "registers partial enable");

    // p_clk0 stopped at the edge where ready falls after a disable. The
    // acknowledgement needs later p_clk edges, so PORT_IDLE bit 0 stays 0
    // until the clock runs again.
    enable_and_check(8'h01, "enable before stopping p_clk0");
    port_clock_park[0] = 1'b1;
    enable_ports(8'h00);
    for (int n = 0; n < 200 && !port_clock_parked[0]; n++)
      wait_core(1);
    if (!port_clock_parked[0])
      fail("p0_req_ready did not fall within 200 core cycles of the disable");
    wait_core(100);
    read_value(REG_PORT_IDLE, value);
    if (value[0])
      fail("PORT_IDLE bit 0 set with p_clk0 stopped at the edge where ready fell");
    port_clock_park[0] = 1'b0;
    response_time = $realtime;
    wait_port_idle(0, response_time, "p_clk0 running again");

    toggle_ports();
  endtask

  // Time from a disable's write response until PORT_IDLE shows the port,
  // under traffic at the reset credit depths: 20 p_clk cycles to reach the
  // p_clk side, a few to acknowledge, 8 requests of 4 bursts in the FIFO and
  // 64 table entries behind one channel at one command per mem_clk cycle,
  // with margin for the register reads.
  localparam int IDLE_BOUND_CYCLES = 250;
  real idle_worst = 0.0;

  task automatic wait_port_idle(input int port, input real since, input string label);
    logic [31:0] idle;

    forever begin
      read_value(REG_PORT_IDLE, idle);
      if (idle[port])
        break;
      if ($realtime - since > real'(IDLE_BOUND_CYCLES) * core_period) begin
        fail($sformatf("%s: PORT_IDLE bit %0d still 0 %0d core cycles after the disable", label, port,
                       IDLE_BOUND_CYCLES));
        return;
      end
    end
    if (($realtime - since) / core_period > idle_worst)
      idle_worst = ($realtime - since) / core_period;
  endtask

  // Single ports disabled and enabled again under traffic, quickly in both
  // orders, and with a core reset while one is disabled
  task automatic toggle_ports();
    logic [7:0]  bit_of;
    logic [31:0] idle;
    int          port;
    real         response_time;

    enable_ports(8'hFF);
    stream = '1;
    for (int n = 0; n < 12; n++) begin
      port   = (n * 3 + rng.below(2)) % PORTS;
      bit_of = 8'(1) << port;
      wait_core(20 + rng.below(60));
      enable_ports(model_enable & ~bit_of);
      response_time = $realtime;
      case (n % 4)
        0: begin
          enable_and_check(model_enable | bit_of, "enable right after a disable");
        end
        1: begin
          wait_port_idle(port, response_time, "disable");
          enable_and_check(model_enable | bit_of, "enable after idle");
          read_value(REG_PORT_IDLE, idle);
          if (idle[port])
            fail($sformatf("PORT_IDLE bit %0d still 1 after the enable", port));
        end
        2: begin
          enable_ports(model_enable | bit_of);
          enable_ports(model_enable & ~bit_of);
          response_time = $realtime;
          wait_port_idle(port, response_time, "disable right after an enable");
          wait_core(20);
          enable_and_check(model_enable | bit_of, "enable after a quick toggle");
        end
        default: begin
          wait_port_idle(port, response_time, "disable before a core reset");
          core_reset_pulse();
          read_expect(REG_PORT_IDLE, 32'hFF);
          enable_and_check(8'hFF, "enable after a core reset");
        end
      endcase
    end
    note($sformatf("PORT_IDLE set at most %0.1f core cycles after a disable response", idle_worst));
    stop_streams();
    wait_drain(3000, "port toggles");
  endtask

  // ==========================================================================
  // Run: hash matrix writes under traffic
  // ==========================================================================

  task automatic test_hash_guard();
    logic [31:0] idle;
    logic [31:0] status;
    logic [1:0]  response;
    int          row;
    int          refused;
    bit          accepted;
    logic [22:0] value;

    for (int round = 0; round < 3; round++) begin
      program_random_matrix(round == 1);
      enable_ports(8'hFF);
      stream = '1;
      wait_core(300 + rng.below(200));

      // Refused until every port is disabled and idle
      enable_ports(8'h00);
      stream   = '0;
      refused  = 0;
      accepted = 1'b0;
      row      = rng.below(HASH_ROWS);
      value    = 23'(rng.next());
      reg_write(REG_HASH_MASK + 12'(4 * row), 32'(value), RESP_SLVERR, response);
      refused++;
      for (int n = 0; n < 300 && !accepted; n++) begin
        read_value(REG_PORT_IDLE, idle);
        read_value(REG_HASH_STATUS, status);
        if (status[0] != (idle[7:0] == 8'hFF))
          fail($sformatf("HASH_STATUS %h disagrees with PORT_IDLE %h while disabled", status, idle));
        reg_write(REG_HASH_MASK + 12'(4 * row), 32'(value), -1, response);
        if (response == RESP_OKAY) begin
          accepted = 1'b1;
          read_expect(REG_PORT_IDLE, 32'hFF);
        end else if (response == RESP_SLVERR) begin
          refused++;
          if (idle[7:0] == 8'hFF)
            fail("hash write refused after PORT_IDLE read 0xFF");
          read_expect(REG_HASH_MASK + 12'(4 * row), 32'(sb.matrix[row]));
        end else begin
          fail($sformatf("hash write response %b", response));
        end
      end
      if (!accepted)
        fail("hash write never accepted after disabling every port");
      note($sformatf("round %0d: %0d hash writes refused before the ports were idle", round, refused));

      // Refused while one idle port is enabled
      if (round == 2) begin
        stop_streams();
        wait_drain(3000, "hash guard");
        for (int i = 0; i < PORTS; i++)
          host_queue[i].delete();
        enable_ports(8'h10);
        reg_write(REG_HASH_MASK, 32'h1, RESP_SLVERR, response);
        enable_ports(8'h00);
        wait_ports_idle();
      end
    end

    program_random_matrix(1'b1);
    enable_ports(8'hFF);
    stream = '1;
    wait_core(400);
    stop_streams();
    wait_drain(3000, "hash guard end");

    // Burst addresses carrying through every run length
    for (int ones = 1; ones <= 34; ones++)
      for (int i = 0; i < PORTS; i++)
        host_queue[i].push_back(rng.carry(ones));
    wait_hosts_empty(1000);
    wait_drain(3000, "burst address carries");
  endtask

  // ==========================================================================
  // Credit depth changes under traffic
  // ==========================================================================

  // Part of the registers run, which leaves a random matrix in place
  task automatic credit_depth_changes();
    enable_ports(8'hFF);
    stream = '1;
    wait_core(300);

    for (int c = 0; c < CHANNELS; c++)
      write_ok(REG_CREDIT_DEPTH + 12'(4 * c), 32'd3);
    wait_core(300);
    for (int c = 0; c < CHANNELS; c++)
      read_expect(REG_CREDIT_DEPTH + 12'(4 * c), 32'd3);
    for (int c = 0; c < CHANNELS; c++)
      write_ok(REG_CREDIT_DEPTH + 12'(4 * c), 32'(DEPTH_RESET));
    wait_core(300);

    // Lowered below the outstanding count
    credit_hold[9] = 1'b1;
    wait_core(60);
    write_ok(REG_CREDIT_DEPTH + 12'd36, 32'd3);
    credit_hold[9] = 1'b0;
    wait_core(200);
    write_ok(REG_CREDIT_DEPTH + 12'd36, 32'(DEPTH_RESET));

    // Stopped, then one slot
    write_ok(REG_CREDIT_DEPTH + 12'd20, 32'd0);
    wait_core(200);
    write_ok(REG_CREDIT_DEPTH + 12'd20, 32'd1);
    wait_core(200);
    write_ok(REG_CREDIT_DEPTH + 12'd20, 32'(DEPTH_RESET));
    wait_core(200);

    stop_streams();
    wait_drain(3000, "credit depth");
    check_credit_fill("credit depth");
  endtask

  // ==========================================================================
  // Run: hotspot
  // ==========================================================================

  // Bursts sent to ch12 while it is stopped: 64 fill its queue and the rest
  // wait in the slots and tables.
  localparam int BACKLOG_BURSTS = 256;

  // A port takes one burst per core cycle as long as no channel needs more
  // than its slot passes, one burst in every two cycles. This traffic puts
  // 40% of a port's bursts on ch13 in runs of four and spreads the rest over
  // six channels. A burst waiting for the stopped ch12 holds queue group 3
  // awake, so no grant waits for its gate. The rate is counted on the bursts
  // that leave, because the table hides a shortfall at the inputs until it
  // fills.
  localparam int  RATE_PATTERN [10] = '{13, 13, 13, 13, 0, 1, 2, 4, 5, 6};
  localparam real RATE_MIN          = 0.96;

  task automatic check_port_rate(input int port);
    int  sent;
    real start;
    real rate;

    for (int n = 0; n < 300; n++)
      host_queue[port].push_back(rng.directed(RATE_PATTERN[n % 10], 0, sb.matrix));
    wait_core(80);
    sent  = port_commands[port];
    start = $realtime;
    wait_core(160);
    rate = real'(port_commands[port] - sent) / (($realtime - start) / core_period);
    note($sformatf("port %0d: %0.3f bursts per core cycle with 40%% of them to ch13", port, rate));
    if (rate < RATE_MIN)
      fail($sformatf("port %0d sent %0.3f bursts per core cycle with 40%% of them to ch13, below %0.2f",
                     port, rate, RATE_MIN));

    // Drop the rest, except the request on the port's inputs
    while (host_queue[port].size() > 1)
      void'(host_queue[port].pop_back());
    wait_hosts_empty(200);
    wait_core(60);
  endtask

  task automatic test_hotspot();
    int  sent_before;
    int  previous;
    int  seen;
    int  remaining;

    // No mask row is written in this run, so all traffic uses the identity map
    enable_ports(8'hFF);

    // Two hot channels with few credits
    hot_channels  = '{5, 12};
    hot_per_mille = 900;
    set_depth(5, 2);
    set_depth(12, 2);
    stream = '1;
    wait_core(1200);
    for (int i = 0; i < PORTS; i++)
      if (stalled_edges[i] == 0)
        fail($sformatf("hotspot: port %0d never held ready low with its table backed up", i));
    note($sformatf("hotspot: ready low under valid at %0d, %0d, %0d, %0d, %0d, %0d, %0d, %0d p_clk edges",
                   stalled_edges[0], stalled_edges[1], stalled_edges[2], stalled_edges[3],
                   stalled_edges[4], stalled_edges[5], stalled_edges[6], stalled_edges[7]));
    set_depth(5, DEPTH_RESET);
    set_depth(12, DEPTH_RESET);

    // One hot channel, its credits held and released in turns
    hot_channels  = '{0};
    for (int n = 0; n < 8; n++) begin
      credit_hold[0] = (n % 2 == 0);
      wait_core(60 + rng.below(60));
    end
    credit_hold = '0;

    // Random traffic with a changing set of channels held
    hot_per_mille = 0;
    for (int n = 0; n < 8; n++) begin
      credit_hold = 16'(rng.next());
      wait_core(80 + rng.below(40));
    end
    credit_hold = '0;
    stop_streams();
    wait_drain(4000, "hotspot");

    // One queue filled by port 0 with its channel stopped, and one more burst
    // left in port 0's ch12 slot
    set_depth(12, 0);
    wait_core(40);
    sent_before = channel_commands[12];
    for (int n = 0; n <= QUEUE_ENTRIES; n++)
      host_queue[0].push_back(rng.directed(12, 0, sb.matrix));
    wait_hosts_empty(2000);
    wait_core(200);

    // Port rates, each port with no ch12 burst of its own waiting in its
    // table. Port 1 holds the group awake while port 0 is measured.
    for (int i = 1; i < PORTS; i++)
      check_port_rate(i);
    host_queue[1].push_back(rng.directed(12, 0, sb.matrix));
    wait_hosts_empty(100);
    wait_core(20);
    check_port_rate(0);

    // The rest of the backlog
    for (int n = QUEUE_ENTRIES + 2; n < BACKLOG_BURSTS; n++)
      host_queue[n % PORTS].push_back(rng.directed(12, 0, sb.matrix));
    wait_hosts_empty(2000);
    wait_core(300);
    if (channel_commands[12] != sent_before)
      fail($sformatf("ch12 sent %0d commands at depth 0", channel_commands[12] - sent_before));

    // A full queue sends one command per mem_clk cycle while credits last
    credit_hold[12] = 1'b1;
    set_depth(12, 63);
    previous = channel_commands[12];
    for (int n = 0; n < 100 && channel_commands[12] == previous; n++) begin
      @(posedge mem_clk);
      #0.01;
    end
    repeat (62)
      @(posedge mem_clk);
    #0.01;
    seen = channel_commands[12] - previous;
    if (seen < 63)
      fail($sformatf("full ch12 sent %0d commands in the 63 mem_clk cycles after its first, 63 credits open", seen));

    // The backlog waiting in the slots enters the queue as soon as it has
    // room, so the queue never runs dry and the channel keeps sending in
    // every mem_clk cycle until the backlog is gone.
    credit_hold[12] = 1'b0;
    previous = channel_commands[12];
    for (int n = 0; n < 100 && channel_commands[12] == previous; n++) begin
      @(posedge mem_clk);
      #0.01;
    end
    remaining = BACKLOG_BURSTS - (channel_commands[12] - sent_before);
    repeat (remaining)
      @(posedge mem_clk);
    #0.01;
    if (channel_commands[12] - sent_before != BACKLOG_BURSTS)
      fail($sformatf("ch12 sent %0d of the last %0d commands of its backlog in as many mem_clk cycles",
                     remaining - (BACKLOG_BURSTS - (channel_commands[12] - sent_before)), remaining));
    wait_drain(3000, "full queue");
    set_depth(12, DEPTH_RESET);
    if (channel_commands[12] - sent_before != BACKLOG_BURSTS)
      fail($sformatf("%0d of %0d bursts to a full queue came out", channel_commands[12] - sent_before,
                     BACKLOG_BURSTS));
  endtask

  // ==========================================================================
  // Run: port rate
  // ==========================================================================

  // One port at a time is offered a one-burst request at every p_clk edge,
  // with p_clk at the core_clk period. A port that takes one burst per core
  // cycle while its FIFO holds a request never lets the FIFO fill, so ready
  // is 1 at every edge. A port that falls short backs up its table and then
  // its FIFO, and ready falls. The window opens RATE_SETTLE_CYCLES after the
  // first acceptance, which is long enough for a shortfall of one burst in
  // six to fill the table, and holds exactly RATE_WINDOW_CYCLES p_clk edges.
  // The run passes when a request is taken at every one of them.
  localparam int RATE_SETTLE_CYCLES = 500;
  localparam int RATE_WINDOW_CYCLES = 1000;
  localparam int RATE_HOLDER        = 7;

  int  rate_open [$];
  real rate_worst = 1.0e9;

  function automatic int port_pending(input int port);
    int count;

    count = 0;
    for (int c = 0; c < CHANNELS; c++)
      count += sb.expected[port][c].size();
    return count;
  endfunction

  function automatic int draw_open(input int skip_first, input int skip_second);
    int channel;

    do
      channel = rate_open[rng.below(rate_open.size())];
    while (channel == skip_first || channel == skip_second);
    return channel;
  endfunction

  // Patterns
  //   0  two channels, each taking 5 of every 12 bursts in runs of five
  //   1  one channel taking 4 of every 10 bursts in a run of four
  //   2  uniform over the open channels
  task automatic measure_port_rate(input int port, input int pattern);
    int    first;
    int    second;
    int    channel;
    int    previous;
    int    taken;
    int    missed;
    int    left;
    real   start;
    real   rate;
    string label;

    first  = draw_open(-1, -1);
    second = draw_open(first, -1);
    case (pattern)
      0:       label = $sformatf("ch%0d and ch%0d, 5 of 12 bursts each in runs of five", first, second);
      1:       label = $sformatf("ch%0d, 4 of 10 bursts in a run of four", first);
      default: label = "uniform over the open channels";
    endcase

    previous = accept_count[port];
    for (int n = 0; n < RATE_SETTLE_CYCLES + RATE_WINDOW_CYCLES + 100; n++) begin
      case (pattern)
        0:       channel = (n % 12 < 5) ? first : (n % 12 < 10) ? second : draw_open(first, second);
        1:       channel = (n % 10 < 4) ? first : draw_open(first, -1);
        default: channel = draw_open(-1, -1);
      endcase
      host_queue[port].push_back(rng.directed(channel, 0, sb.matrix));
    end
    wait (accept_count[port] != previous);

    // Window between edges, holding exactly RATE_WINDOW_CYCLES of them
    #((real'(RATE_SETTLE_CYCLES) + 0.5) * port_pin_period[port]);
    taken  = accept_count[port];
    missed = stalled_edges[port];
    left   = port_commands[port];
    start  = $realtime;
    #(real'(RATE_WINDOW_CYCLES) * port_pin_period[port]);
    taken  = accept_count[port] - taken;
    missed = stalled_edges[port] - missed;
    left   = port_commands[port] - left;
    if (host_queue[port].size() == 0)
      fail($sformatf("port rate: port %0d ran out of requests inside the window", port));

    rate = real'(taken) / real'(RATE_WINDOW_CYCLES);
    if (rate < rate_worst)
      rate_worst = rate;
    note($sformatf("port %0d, %s: %0d of %0d p_clk edges took a request (%0.4f bursts per core cycle), %0.4f per core cycle left on the channels",
                   port, label, taken, RATE_WINDOW_CYCLES, rate,
                   real'(left) / (($realtime - start) / core_period)));
    if (taken != RATE_WINDOW_CYCLES)
      fail($sformatf("port %0d, %s: %0.4f bursts per core cycle, ready 0 at %0d of %0d p_clk edges with a request waiting",
                     port, label, rate, missed, RATE_WINDOW_CYCLES));

    // Drop the rest, except the request on the port's inputs
    while (host_queue[port].size() > 1)
      void'(host_queue[port].pop_back());
    wait_hosts_empty(200);
    for (int n = 0; n < 3000 && port_pending(port) != 0; n++)
      wait_core(1);
    if (port_pending(port) != 0)
      fail($sformatf("port rate: %0d bursts of port %0d still pending after the pattern", port_pending(port), port));
    wait_core(20);
  endtask

  task automatic test_port_rate();
    int held [GROUPS];
    int sent [GROUPS];

    if (port_pin_period[0] != core_pin_period)
      fail("port rate: p_clk and core_clk must have one period in this run");
    program_random_matrix();
    enable_ports(8'hFF);

    // One channel of each queue group is stopped with its queue full and
    // one more burst in the holding port's slot, so that every group stays
    // awake and no grant waits for its gate.
    rate_open.delete();
    for (int g = 0; g < GROUPS; g++)
      held[g] = 4 * g + rng.below(4);
    for (int c = 0; c < CHANNELS; c++)
      if (held[c / 4] != c)
        rate_open.push_back(c);
    for (int g = 0; g < GROUPS; g++) begin
      set_depth(held[g], 0);
      sent[g] = channel_commands[held[g]];
    end
    wait_core(40);
    for (int n = 0; n <= QUEUE_ENTRIES; n++)
      for (int g = 0; g < GROUPS; g++)
        host_queue[RATE_HOLDER].push_back(rng.directed(held[g], 0, sb.matrix));
    wait_hosts_empty(2000);
    wait_core(100);

    measure_port_rate(0, 0);
    measure_port_rate(1, 0);
    measure_port_rate(2, 0);
    measure_port_rate(3, 1);
    measure_port_rate(4, 2);
    $display("FIGURE port_rate %0.4f", rate_worst);

    for (int g = 0; g < GROUPS; g++) begin
      if (channel_commands[held[g]] != sent[g])
        fail($sformatf("port rate: ch%0d sent %0d commands at depth 0", held[g], channel_commands[held[g]] - sent[g]));
      set_depth(held[g], DEPTH_RESET);
    end
    wait_drain(3000, "port rate");
  endtask

  // ==========================================================================
  // Run: scan clock at every clock root
  // ==========================================================================

  // The resets act in functional mode, and scan_mode rises once the block is
  // idle, because scan_mode at 1 holds every synchronous reset released.
  task automatic test_scan();
    wait_core(20);
    @(negedge scan_clk);
    scan_mode   = 1'b1;
    core_period = SCAN_PERIOD;
    port_period = SCAN_PERIOD;
    mem_period  = SCAN_PERIOD;
    repeat (4)
      @(posedge scan_clk);
    enable_ports(8'hFF);
    push_directed(2);
    wait_hosts_empty(400);
    wait_drain(400, "scan");
    if (sb.commands_checked != 2 * CHANNELS)
      fail($sformatf("scan clock: %0d of %0d commands came out", sb.commands_checked, 2 * CHANNELS));

    // Port resets pulsed with scan_mode at 1 must leave the idle ports as
    // they were. scan_en stays at 0, because the netlists shift with it.
    @(negedge scan_clk);
    p_rst_n = '0;
    repeat (8)
      @(posedge scan_clk);
    @(negedge scan_clk);
    p_rst_n = '1;
    repeat (4)
      @(posedge scan_clk);
    push_directed(1);
    wait_hosts_empty(400);
    wait_drain(400, "scan after port resets in scan mode");
    if (sb.commands_checked != 3 * CHANNELS)
      fail($sformatf("scan clock after port resets in scan mode: %0d of %0d commands came out",
                     sb.commands_checked - 2 * CHANNELS, CHANNELS));
  endtask

  // ==========================================================================
  // End of every run
  // ==========================================================================

  // With the run's traffic drained, every port must report idle within the
  // bound after a disable. A table entry that is never freed shows here.
  task automatic check_final_idle();
    real response_time;

    enable_ports(8'h00);
    response_time = $realtime;
    for (int i = 0; i < PORTS; i++)
      wait_port_idle(i, response_time, "end of run");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  real run_limit_ns = 8000.0;

  initial begin : main
    int unsigned seed;

    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", core_period))
      port_period = core_period;
    rng = new(seed);
    core_pin_period = core_period;
    mem_pin_period  = mem_period;
    for (int i = 0; i < PORTS; i++)
      port_pin_period[i] = port_period;

    // Port clocks up to 0.5% apart, so that every port's phase against
    // core_clk and mem_clk sweeps over the latency run
    if (test_name == "latency")
      for (int i = 0; i < PORTS; i++)
        port_pin_period[i] = port_period * (1.0 + 0.0014 * (real'(i) - 3.5));

    // Even ports faster than core_clk and odd ports slower, by 0.5%
    if (test_name == "reset_port" || test_name == "reset_crossing")
      for (int i = 0; i < PORTS; i++)
        port_pin_period[i] = port_period * ((i % 2 == 0) ? 0.995 : 1.005);

    scan_run = (test_name == "scan");

    sb = new(core_period, mem_period);
    for (int i = 0; i < PORTS; i++)
      port_phase[i] = rng.fraction() * port_pin_period[i];
    clocks_ready = 1'b1;

    case (test_name)
      "workload":       run_limit_ns = 8000.0;
      "registers":      run_limit_ns = 12000.0;
      "latency":        run_limit_ns = 9000.0;
      "hotspot":        run_limit_ns = 9000.0;
      "port_rate":      run_limit_ns = 12000.0;
      "scan":           run_limit_ns = 6000.0;
      "reset_all":      run_limit_ns = 5000.0;
      "reset_crossing": run_limit_ns = 9000.0;
      default:          run_limit_ns = 6000.0;
    endcase

    $display("RUN %s: core_clk %0.3f ns, p_clk %0.3f ns, mem_clk %0.3f ns", test_name, core_period,
             port_period, mem_period);

    fork
      begin
        #(run_limit_ns);
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, run_limit_ns));
        finish_run();
      end
    join_none

    start_run();
    case (test_name)
      "workload":       test_workload();
      "latency":        test_latency();
      "reset_core":     test_reset_core();
      "reset_mem":      test_reset_mem();
      "reset_port":     test_reset_port();
      "reset_all":      test_reset_all();
      "reset_sweep":    test_reset_sweep();
      "reset_crossing": test_reset_crossing();
      "registers": begin
        test_registers();
        credit_depth_changes();
      end
      "hash_guard":     test_hash_guard();
      "hotspot":        test_hotspot();
      "port_rate":      test_port_rate();
      "scan":           test_scan();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    check_final_idle();
    finish_run();
  end

endmodule
