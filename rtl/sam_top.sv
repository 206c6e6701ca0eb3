// ============================================================================
// sam_top.sv  Todmorden-SAM block top level
// ============================================================================

module sam_top (
  // Host ports
  input  logic         p_clk0,
  input  logic         p_rst_n0,
  input  logic         p0_req_valid,
  output logic         p0_req_ready,
  input  logic [39:0]  p0_req_addr,
  input  logic [1:0]   p0_req_len,
  input  logic         p0_req_write,
  input  logic [11:0]  p0_req_tag,
  input  logic         p0_req_parity,

  input  logic         p_clk1,
  input  logic         p_rst_n1,
  input  logic         p1_req_valid,
  output logic         p1_req_ready,
  input  logic [39:0]  p1_req_addr,
  input  logic [1:0]   p1_req_len,
  input  logic         p1_req_write,
  input  logic [11:0]  p1_req_tag,
  input  logic         p1_req_parity,

  input  logic         p_clk2,
  input  logic         p_rst_n2,
  input  logic         p2_req_valid,
  output logic         p2_req_ready,
  input  logic [39:0]  p2_req_addr,
  input  logic [1:0]   p2_req_len,
  input  logic         p2_req_write,
  input  logic [11:0]  p2_req_tag,
  input  logic         p2_req_parity,

  input  logic         p_clk3,
  input  logic         p_rst_n3,
  input  logic         p3_req_valid,
  output logic         p3_req_ready,
  input  logic [39:0]  p3_req_addr,
  input  logic [1:0]   p3_req_len,
  input  logic         p3_req_write,
  input  logic [11:0]  p3_req_tag,
  input  logic         p3_req_parity,

  input  logic         p_clk4,
  input  logic         p_rst_n4,
  input  logic         p4_req_valid,
  output logic         p4_req_ready,
  input  logic [39:0]  p4_req_addr,
  input  logic [1:0]   p4_req_len,
  input  logic         p4_req_write,
  input  logic [11:0]  p4_req_tag,
  input  logic         p4_req_parity,

  input  logic         p_clk5,
  input  logic         p_rst_n5,
  input  logic         p5_req_valid,
  output logic         p5_req_ready,
  input  logic [39:0]  p5_req_addr,
  input  logic [1:0]   p5_req_len,
  input  logic         p5_req_write,
  input  logic [11:0]  p5_req_tag,
  input  logic         p5_req_parity,

  input  logic         p_clk6,
  input  logic         p_rst_n6,
  input  logic         p6_req_valid,
  output logic         p6_req_ready,
  input  logic [39:0]  p6_req_addr,
  input  logic [1:0]   p6_req_len,
  input  logic         p6_req_write,
  input  logic [11:0]  p6_req_tag,
  input  logic         p6_req_parity,

  input  logic         p_clk7,
  input  logic         p_rst_n7,
  input  logic         p7_req_valid,
  output logic         p7_req_ready,
  input  logic [39:0]  p7_req_addr,
  input  logic [1:0]   p7_req_len,
  input  logic         p7_req_write,
  input  logic [11:0]  p7_req_tag,
  input  logic         p7_req_parity,

  // Channel ports
  output logic         ch0_cmd_valid,
  output logic [63:0]  ch0_cmd_data,
  input  logic         ch0_credit,

  output logic         ch1_cmd_valid,
  output logic [63:0]  ch1_cmd_data,
  input  logic         ch1_credit,

  output logic         ch2_cmd_valid,
  output logic [63:0]  ch2_cmd_data,
  input  logic         ch2_credit,

  output logic         ch3_cmd_valid,
  output logic [63:0]  ch3_cmd_data,
  input  logic         ch3_credit,

  output logic         ch4_cmd_valid,
  output logic [63:0]  ch4_cmd_data,
  input  logic         ch4_credit,

  output logic         ch5_cmd_valid,
  output logic [63:0]  ch5_cmd_data,
  input  logic         ch5_credit,

  output logic         ch6_cmd_valid,
  output logic [63:0]  ch6_cmd_data,
  input  logic         ch6_credit,

  output logic         ch7_cmd_valid,
  output logic [63:0]  ch7_cmd_data,
  input  logic         ch7_credit,

  output logic         ch8_cmd_valid,
  output logic [63:0]  ch8_cmd_data,
  input  logic         ch8_credit,

  output logic         ch9_cmd_valid,
  output logic [63:0]  ch9_cmd_data,
  input  logic         ch9_credit,

  output logic         ch10_cmd_valid,
  output logic [63:0]  ch10_cmd_data,
  input  logic         ch10_credit,

  output logic         ch11_cmd_valid,
  output logic [63:0]  ch11_cmd_data,
  input  logic         ch11_credit,

  output logic         ch12_cmd_valid,
  output logic [63:0]  ch12_cmd_data,
  input  logic         ch12_credit,

  output logic         ch13_cmd_valid,
  output logic [63:0]  ch13_cmd_data,
  input  logic         ch13_credit,

  output logic         ch14_cmd_valid,
  output logic [63:0]  ch14_cmd_data,
  input  logic         ch14_credit,

  output logic         ch15_cmd_valid,
  output logic [63:0]  ch15_cmd_data,
  input  logic         ch15_credit,

  // Configuration port
  output logic         cfg_clk_out,
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,

  // Clocks, resets and test
  input  logic         core_clk,
  input  logic         mem_clk,
  input  logic         core_rst_n,
  input  logic         mem_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // ==========================================================================
  // Clock roots
  // ==========================================================================

  logic       core_clk_root;
  logic       mem_clk_root;
  logic       cfg_clk_divided;
  logic       cfg_clk;
  logic [7:0] port_clk_pin;
  logic [7:0] port_clk;
  logic       core_reset_n;

  sam_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_root)
  );

  sam_clock_mux u_mem_clock_mux (
    .func_clk  (mem_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (mem_clk_root)
  );

  assign port_clk_pin = {p_clk7, p_clk6, p_clk5, p_clk4, p_clk3, p_clk2, p_clk1, p_clk0};

  for (genvar i = 0; i < 8; i++) begin : g_port_clock
    sam_clock_mux u_mux (
      .func_clk  (port_clk_pin[i]),
      .scan_clk  (scan_clk),
      .scan_mode (scan_mode),
      .clk_out   (port_clk[i])
    );
  end

  sam_clock_divider u_cfg_divider (
    .clk         (core_clk_root),
    .rst_n       (core_reset_n),
    .divided_clk (cfg_clk_divided)
  );

  sam_clock_mux u_cfg_clock_mux (
    .func_clk  (cfg_clk_divided),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clk)
  );

  assign cfg_clk_out = cfg_clk;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic cfg_reset_n;
  logic mem_reset_n;
  logic mem_reset_core_n;
  logic core_reset_mem_n;
  logic bus_reset_n;
  logic queue_write_reset_n;
  logic queue_read_reset_n;

  sam_reset_sync u_core_reset_core (
    .clk        (core_clk_root),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_reset_n)
  );

  // Reset from the core_clk synchronizer, not the pin. cfg_clk is stopped
  // during the reset, so these stages clear only on a falling reset edge,
  // which the core_clk synchronizer gives even when core_rst_n is low from
  // power-up.
  sam_reset_sync u_core_reset_cfg (
    .clk        (cfg_clk),
    .rst_n      (core_reset_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (cfg_reset_n)
  );

  sam_reset_sync u_core_reset_mem (
    .clk        (mem_clk_root),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_reset_mem_n)
  );

  sam_reset_sync u_mem_reset_mem (
    .clk        (mem_clk_root),
    .rst_n      (mem_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (mem_reset_n)
  );

  sam_reset_sync u_mem_reset_core (
    .clk        (core_clk_root),
    .rst_n      (mem_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (mem_reset_core_n)
  );

  // cfg_clk only starts after the core reset ends, so the register file
  // takes its reset a few core cycles late. Core logic that reads it waits
  // for the cfg_clk release as well.
  assign bus_reset_n = core_reset_n & cfg_reset_n;

  assign queue_write_reset_n = core_reset_n & mem_reset_core_n;
  assign queue_read_reset_n = mem_reset_n & core_reset_mem_n;

  // Each queue's read side takes its reset through one more mem_clk
  // register (g_queue below), so the read strobe that the queue macro and
  // the channel's read_pending sample never changes between clock edges.

  // ==========================================================================
  // Port partitions
  // ==========================================================================

  logic [7:0][15:0]   slot_valid;
  logic [7:0][783:0]  slot_cmd;
  logic [7:0][15:0]   slot_grant;
  logic [7:0]         cfg_enable;
  logic               cfg_hash_write;
  logic [3:0]         cfg_hash_row;
  logic [22:0]        cfg_hash_data;
  logic [7:0]         stat_idle;
  logic [7:0]         stat_parity_error;

  sam_port u_port0 (
    .core_clk          (core_clk_root),
    .core_rst_n        (core_rst_n),
    .p_clk             (port_clk[0]),
    .p_rst_n           (p_rst_n0),
    .port_id           (3'd0),
    .req_valid         (p0_req_valid),
    .req_ready         (p0_req_ready),
    .req_addr          (p0_req_addr),
    .req_len           (p0_req_len),
    .req_write         (p0_req_write),
    .req_tag           (p0_req_tag),
    .req_parity        (p0_req_parity),
    .slot_valid        (slot_valid[0]),
    .slot_cmd          (slot_cmd[0]),
    .slot_grant        (slot_grant[0]),
    .cfg_enable        (cfg_enable[0]),
    .cfg_hash_write    (cfg_hash_write),
    .cfg_hash_row      (cfg_hash_row),
    .cfg_hash_data     (cfg_hash_data),
    .stat_idle         (stat_idle[0]),
    .stat_parity_error (stat_parity_error[0]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  sam_port u_port1 (
    .core_clk          (core_clk_root),
    .core_rst_n        (core_rst_n),
    .p_clk             (port_clk[1]),
    .p_rst_n           (p_rst_n1),
    .port_id           (3'd1),
    .req_valid         (p1_req_valid),
    .req_ready         (p1_req_ready),
    .req_addr          (p1_req_addr),
    .req_len           (p1_req_len),
    .req_write         (p1_req_write),
    .req_tag           (p1_req_tag),
    .req_parity        (p1_req_parity),
    .slot_valid        (slot_valid[1]),
    .slot_cmd          (slot_cmd[1]),
    .slot_grant        (slot_grant[1]),
    .cfg_enable        (cfg_enable[1]),
    .cfg_hash_write    (cfg_hash_write),
    .cfg_hash_row      (cfg_hash_row),
    .cfg_hash_data     (cfg_hash_data),
    .stat_idle         (stat_idle[1]),
    .stat_parity_error (stat_parity_error[1]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  sam_port u_port2 (
    .core_clk          (core_clk_root),
    .core_rst_n        (core_rst_n),
    .p_clk             (port_clk[2]),
    .p_rst_n           (p_rst_n2),
    .port_id           (3'd2),
    .req_valid         (p2_req_valid),
    .req_ready         (p2_req_ready),
    .req_addr          (p2_req_addr),
    .req_len           (p2_req_len),
    .req_write         (p2_req_write),
    .req_tag           (p2_req_tag),
    .req_parity        (p2_req_parity),
    .slot_valid        (slot_valid[2]),
    .slot_cmd          (slot_cmd[2]),
    .slot_grant        (slot_grant[2]),
    .cfg_enable        (cfg_enable[2]),
    .cfg_hash_write    (cfg_hash_write),
    .cfg_hash_row      (cfg_hash_row),
    .cfg_hash_data     (cfg_hash_data),
    .stat_idle         (stat_idle[2]),
    .stat_parity_error (stat_parity_error[2]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  sam_port u_port3 (
    .core_clk          (core_clk_root),
    .core_rst_n        (core_rst_n),
    .p_clk             (port_clk[3]),
    .p_rst_n           (p_rst_n3),
    .port_id           (3'd3),
    .req_valid         (p3_req_valid),
    .req_ready         (p3_req_ready),
    .req_addr          (p3_req_addr),
    .req_len           (p3_req_len),
    .req_write         (p3_req_write),
    .req_tag           (p3_req_tag),
    .req_parity        (p3_req_parity),
    .slot_valid        (slot_valid[3]),
    .slot_cmd          (slot_cmd[3]),
    .slot_grant        (slot_grant[3]),
    .cfg_enable        (cfg_enable[3]),
    .cfg_hash_write    (cfg_hash_write),
    .cfg_hash_row      (cfg_hash_row),
    .cfg_hash_data     (cfg_hash_data),
    .stat_idle         (stat_idle[3]),
    .stat_parity_error (stat_parity_error[3]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  sam_port u_port4 (
    .core_clk          (core_clk_root),
    .core_rst_n        (core_rst_n),
    .p_clk             (port_clk[4]),
    .p_rst_n           (p_rst_n4),
    .port_id           (3'd4),
    .req_valid         (p4_req_valid),
    .req_ready         (p4_req_ready),
    .req_addr          (p4_req_addr),
    .req_len           (p4_req_len),
    .req_write         (p4_req_write),
    .req_tag           (p4_req_tag),
    .req_parity        (p4_req_parity),
    .slot_valid        (slot_valid[4]),
    .slot_cmd          (slot_cmd[4]),
    .slot_grant        (slot_grant[4]),
    .cfg_enable        (cfg_enable[4]),
    .cfg_hash_write    (cfg_hash_write),
    .cfg_hash_row      (cfg_hash_row),
    .cfg_hash_data     (cfg_hash_data),
    .stat_idle         (stat_idle[4]),
    .stat_parity_error (stat_parity_error[4]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16])
  );

  sam_port u_port5 (
    .core_clk          (core_clk_root),
    .core_rst_n        (core_rst_n),
    .p_clk             (port_clk[5]),
    .p_rst_n           (p_rst_n5),
    .port_id           (3'd5),
    .req_valid         (p5_req_valid),
    .req_ready         (p5_req_ready),
    .req_addr          (p5_req_addr),
    .req_len           (p5_req_len),
    .req_write         (p5_req_write),
    .req_tag           (p5_req_tag),
    .req_parity        (p5_req_parity),
    .slot_valid        (slot_valid[5]),
    .slot_cmd          (slot_cmd[5]),
    .slot_grant        (slot_grant[5]),
    .cfg_enable        (cfg_enable[5]),
    .cfg_hash_write    (cfg_hash_write),
    .cfg_hash_row      (cfg_hash_row),
    .cfg_hash_data     (cfg_hash_data),
    .stat_idle         (stat_idle[5]),
    .stat_parity_error (stat_parity_error[5]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:20]),
    .scan_out          (scan_out[23:20])
  );

  sam_port u_port6 (
    .core_clk          (core_clk_root),
    .core_rst_n        (core_rst_n),
    .p_clk             (port_clk[6]),
    .p_rst_n           (p_rst_n6),
    .port_id           (3'd6),
    .req_valid         (p6_req_valid),
    .req_ready         (p6_req_ready),
    .req_addr          (p6_req_addr),
    .req_len           (p6_req_len),
    .req_write         (p6_req_write),
    .req_tag           (p6_req_tag),
    .req_parity        (p6_req_parity),
    .slot_valid        (slot_valid[6]),
    .slot_cmd          (slot_cmd[6]),
    .slot_grant        (slot_grant[6]),
    .cfg_enable        (cfg_enable[6]),
    .cfg_hash_write    (cfg_hash_write),
    .cfg_hash_row      (cfg_hash_row),
    .cfg_hash_data     (cfg_hash_data),
    .stat_idle         (stat_idle[6]),
    .stat_parity_error (stat_parity_error[6]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[27:24]),
    .scan_out          (scan_out[27:24])
  );

  sam_port u_port7 (
    .core_clk          (core_clk_root),
    .core_rst_n        (core_rst_n),
    .p_clk             (port_clk[7]),
    .p_rst_n           (p_rst_n7),
    .port_id           (3'd7),
    .req_valid         (p7_req_valid),
    .req_ready         (p7_req_ready),
    .req_addr          (p7_req_addr),
    .req_len           (p7_req_len),
    .req_write         (p7_req_write),
    .req_tag           (p7_req_tag),
    .req_parity        (p7_req_parity),
    .slot_valid        (slot_valid[7]),
    .slot_cmd          (slot_cmd[7]),
    .slot_grant        (slot_grant[7]),
    .cfg_enable        (cfg_enable[7]),
    .cfg_hash_write    (cfg_hash_write),
    .cfg_hash_row      (cfg_hash_row),
    .cfg_hash_data     (cfg_hash_data),
    .stat_idle         (stat_idle[7]),
    .stat_parity_error (stat_parity_error[7]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[31:28]),
    .scan_out          (scan_out[31:28])
  );

  // Chains 32 to 35 belong to the top's own registers and are stitched
  // after synthesis.
  assign scan_out[35:32] = '0;

  // ==========================================================================
  // Queue groups
  // ==========================================================================

  logic [3:0][31:0] group_valid;
  logic [3:0]       group_grant_enable;
  logic [3:0]       group_clk;
  logic [15:0]      queue_occupied;

  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar p = 0; p < 8; p++) begin : g_valid
      assign group_valid[g][4*p +: 4] = slot_valid[p][4*g +: 4];
    end

    sam_queue_group u_group (
      .clk            (core_clk_root),
      .rst_n          (queue_write_reset_n),
      .scan_en        (scan_en),
      .slot_valid     (group_valid[g]),
      .queue_occupied (queue_occupied[4*g +: 4]),
      .grant_enable   (group_grant_enable[g]),
      .gated_clk      (group_clk[g])
    );
  end

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [3:0][783:0] column_cmd;
  logic [783:0]      west_cmd;
  logic [783:0]      east_cmd;

  // First level beside each column
  for (genvar k = 0; k < 4; k++) begin : g_column
    sam_xbar_column u_column (
      .south_grant (slot_grant[2*k]),
      .south_cmd   (slot_cmd[2*k]),
      .north_grant (slot_grant[2*k+1]),
      .north_cmd   (slot_cmd[2*k+1]),
      .column_cmd  (column_cmd[k])
    );
  end

  // Second level at the quarter points
  sam_xbar_pair u_pair_west (
    .west_cmd (column_cmd[0]),
    .east_cmd (column_cmd[1]),
    .pair_cmd (west_cmd)
  );

  sam_xbar_pair u_pair_east (
    .west_cmd (column_cmd[2]),
    .east_cmd (column_cmd[3]),
    .pair_cmd (east_cmd)
  );

  // ==========================================================================
  // Queues and channel outputs
  // ==========================================================================

  logic [15:0][7:0]  queue_valid;
  logic [15:0]       queue_open;
  logic [15:0][7:0]  queue_grant;
  logic [15:0]       queue_write;
  logic [15:0][63:0] queue_cmd;
  logic [15:0]       queue_accept;
  logic [15:0]       queue_ready;
  logic [15:0]       queue_read;
  logic [15:0][63:0] queue_data;
  logic [95:0]       credit_depth;
  logic [95:0]       depth;
  logic [15:0]       credit;
  logic [15:0]       cmd_valid;
  logic [15:0][63:0] cmd_data;

  for (genvar q = 0; q < 16; q++) begin : g_queue
    for (genvar p = 0; p < 8; p++) begin : g_port
      assign queue_valid[q][p] = slot_valid[p][q];
      assign slot_grant[p][q] = queue_grant[q][p];
    end

    assign queue_open[q] = queue_accept[q] & group_grant_enable[q/4];

    sam_arbiter u_arbiter (
      .clk     (group_clk[q/4]),
      .rst_n   (queue_write_reset_n),
      .valid   (queue_valid[q]),
      .open    (queue_open[q]),
      .grant   (queue_grant[q]),
      .granted (queue_write[q])
    );

    sam_xbar_merge u_merge (
      .west_cmd  (west_cmd[49*q +: 49]),
      .east_cmd  (east_cmd[49*q +: 49]),
      .queue_cmd (queue_cmd[q])
    );

    logic read_reset_q;

    always_ff @(posedge mem_clk_root) begin
      read_reset_q <= queue_read_reset_n;
    end

    sam_queue u_queue (
      .write_clk   (group_clk[q/4]),
      .write_rst_n (queue_write_reset_n),
      .write       (queue_write[q]),
      .write_data  (queue_cmd[q]),
      .accept      (queue_accept[q]),
      .occupied    (queue_occupied[q]),
      .read_clk    (mem_clk_root),
      .read_rst_n  (read_reset_q | scan_mode),
      .read_ready  (queue_ready[q]),
      .read        (queue_read[q]),
      .read_data   (queue_data[q])
    );

    sam_channel_out u_channel (
      .clk         (mem_clk_root),
      .rst_n       (mem_reset_n),
      .depth       (depth[6*q +: 6]),
      .credit      (credit[q]),
      .queue_ready (queue_ready[q]),
      .read        (queue_read[q]),
      .read_data   (queue_data[q]),
      .cmd_valid   (cmd_valid[q]),
      .cmd_data    (cmd_data[q])
    );
  end

  sam_depth_bridge u_depth_bridge (
    .core_clk     (core_clk_root),
    .core_rst_n   (bus_reset_n),
    .depth_config (credit_depth),
    .mem_clk      (mem_clk_root),
    .mem_rst_n    (mem_reset_n),
    .depth        (depth)
  );

  // Channel pins
  assign ch0_cmd_valid = cmd_valid[0];
  assign ch0_cmd_data = cmd_data[0];
  assign ch1_cmd_valid = cmd_valid[1];
  assign ch1_cmd_data = cmd_data[1];
  assign ch2_cmd_valid = cmd_valid[2];
  assign ch2_cmd_data = cmd_data[2];
  assign ch3_cmd_valid = cmd_valid[3];
  assign ch3_cmd_data = cmd_data[3];
  assign ch4_cmd_valid = cmd_valid[4];
  assign ch4_cmd_data = cmd_data[4];
  assign ch5_cmd_valid = cmd_valid[5];
  assign ch5_cmd_data = cmd_data[5];
  assign ch6_cmd_valid = cmd_valid[6];
  assign ch6_cmd_data = cmd_data[6];
  assign ch7_cmd_valid = cmd_valid[7];
  assign ch7_cmd_data = cmd_data[7];
  assign ch8_cmd_valid = cmd_valid[8];
  assign ch8_cmd_data = cmd_data[8];
  assign ch9_cmd_valid = cmd_valid[9];
  assign ch9_cmd_data = cmd_data[9];
  assign ch10_cmd_valid = cmd_valid[10];
  assign ch10_cmd_data = cmd_data[10];
  assign ch11_cmd_valid = cmd_valid[11];
  assign ch11_cmd_data = cmd_data[11];
  assign ch12_cmd_valid = cmd_valid[12];
  assign ch12_cmd_data = cmd_data[12];
  assign ch13_cmd_valid = cmd_valid[13];
  assign ch13_cmd_data = cmd_data[13];
  assign ch14_cmd_valid = cmd_valid[14];
  assign ch14_cmd_data = cmd_data[14];
  assign ch15_cmd_valid = cmd_valid[15];
  assign ch15_cmd_data = cmd_data[15];

  assign credit = {ch15_credit, ch14_credit, ch13_credit, ch12_credit,
                   ch11_credit, ch10_credit, ch9_credit,  ch8_credit,
                   ch7_credit,  ch6_credit,  ch5_credit,  ch4_credit,
                   ch3_credit,  ch2_credit,  ch1_credit,  ch0_credit};

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [7:0]   port_enable;
  logic         hash_toggle;
  logic [3:0]   hash_row;
  logic [22:0]  hash_data;
  logic         clear_toggle;
  logic [2:0]   clear_port;
  logic [7:0]   idle_status;
  logic [127:0] error_count;

  sam_cfg_regs u_cfg_regs (
    .clk          (cfg_clk),
    .rst_n        (cfg_reset_n),
    .awvalid      (cfg_awvalid),
    .awready      (cfg_awready),
    .awaddr       (cfg_awaddr[11:2]),
    .wvalid       (cfg_wvalid),
    .wready       (cfg_wready),
    .wdata        (cfg_wdata[22:0]),
    .bvalid       (cfg_bvalid),
    .bready       (cfg_bready),
    .bresp        (cfg_bresp),
    .arvalid      (cfg_arvalid),
    .arready      (cfg_arready),
    .araddr       (cfg_araddr[11:2]),
    .rvalid       (cfg_rvalid),
    .rready       (cfg_rready),
    .rdata        (cfg_rdata),
    .rresp        (cfg_rresp),
    .idle_status  (idle_status),
    .error_count  (error_count),
    .port_enable  (port_enable),
    .hash_toggle  (hash_toggle),
    .hash_row     (hash_row),
    .hash_data    (hash_data),
    .clear_toggle (clear_toggle),
    .clear_port   (clear_port),
    .credit_depth (credit_depth)
  );

  sam_cfg_bridge u_cfg_bridge (
    .clk               (core_clk_root),
    .rst_n             (bus_reset_n),
    .port_enable       (port_enable),
    .hash_toggle       (hash_toggle),
    .hash_row          (hash_row),
    .hash_data         (hash_data),
    .clear_toggle      (clear_toggle),
    .clear_port        (clear_port),
    .idle_status       (idle_status),
    .error_count       (error_count),
    .cfg_enable        (cfg_enable),
    .cfg_hash_write    (cfg_hash_write),
    .cfg_hash_row      (cfg_hash_row),
    .cfg_hash_data     (cfg_hash_data),
    .stat_idle         (stat_idle),
    .stat_parity_error (stat_parity_error)
  );

  // Ignored inputs
  logic unused_inputs;

  assign unused_inputs = ^{scan_in[35:32], cfg_wstrb, cfg_awaddr[1:0], cfg_wdata[31:23], cfg_araddr[1:0]};

endmodule
