// ============================================================================
// sam_port.sv  host port partition
// ============================================================================

module sam_port #(
  parameter int ORT_DEPTH = 64
) (
  // Clocks and resets
  input  logic                                         core_clk,
  input  logic                                         core_rst_n,
  input  logic                                         p_clk,
  input  logic                                         p_rst_n,
  input  logic [2:0]                                   port_id,

  // Host request
  input  logic                                         req_valid,
  output logic                                         req_ready,
  input  logic [sam_pkg::ADDR_BITS-1:0]                req_addr,
  input  logic [1:0]                                   req_len,
  input  logic                                         req_write,
  input  logic [sam_pkg::TAG_BITS-1:0]                 req_tag,
  input  logic                                         req_parity,

  // Skid slots
  output logic [sam_pkg::CHANNELS-1:0]                 slot_valid,
  output logic [sam_pkg::CHANNELS*sam_pkg::SLOT_BITS-1:0] slot_cmd,
  input  logic [sam_pkg::CHANNELS-1:0]                 slot_grant,

  // Register bus
  input  logic                                         cfg_enable,
  input  logic                                         cfg_hash_write,
  input  logic [3:0]                                   cfg_hash_row,
  input  logic [sam_pkg::RC_BITS-1:0]                  cfg_hash_data,
  output logic                                         stat_idle,
  output logic                                         stat_parity_error,

  // Test
  input  logic                                         scan_mode,
  input  logic                                         scan_en,
  input  logic [3:0]                                   scan_in,
  output logic [3:0]                                   scan_out
);

  import sam_pkg::REQ_BITS;
  import sam_pkg::BURST_BITS;
  import sam_pkg::TAG_BITS;
  import sam_pkg::HASH_ROWS;
  import sam_pkg::RC_BITS;
  import sam_pkg::CMD_BITS;
  import sam_pkg::CHANNELS;

  localparam int INDEX_BITS = $clog2(ORT_DEPTH);

  // Resets
  logic                             core_reset_n;
  logic                             port_reset_core_n;
  logic                             port_reset_p_n;
  logic                             core_reset_p_n;
  logic                             read_reset_async_n;
  logic                             read_reset_q;
  logic                             read_reset_n;
  logic                             write_reset_n;

  // Clock gate
  logic                             gate_enable;
  logic                             gated_clk;
  logic                             busy;

  // Port FIFO and handshake
  logic                             write_open;
  logic                             port_on;
  logic                             port_acked;
  logic [REQ_BITS-1:0]              req_data;
  logic [REQ_BITS-1:0]              read_data;
  logic                             read_allowed;
  logic                             read_enable;
  logic                             fifo_empty;

  // Split and hash
  logic                             request_valid;
  logic                             burst_valid;
  logic [BURST_BITS-1:0]            burst_address;
  logic [1:0]                       burst_index;
  logic                             burst_write;
  logic [TAG_BITS-1:0]              burst_tag;
  logic                             burst_take;
  logic [HASH_ROWS*RC_BITS-1:0]     hash_mask;
  logic                             command_valid;
  logic [CMD_BITS-1:0]              command;
  logic [CHANNELS*CMD_BITS-1:0]     slot_word;
  logic [CHANNELS-1:0]              command_channel;

  // Table and slots
  logic                             table_take;
  logic                             table_empty;
  logic [CHANNELS-1:0]              load_bypass;
  logic [CHANNELS-1:0]              load_refill;
  logic [CHANNELS-1:0]              release_valid;
  logic [CHANNELS*INDEX_BITS-1:0]   release_entry;
  logic [CHANNELS-1:0]              bypass_channel;
  logic [INDEX_BITS-1:0]            bypass_entry;
  logic [CHANNELS-1:0]              refill_channel;
  logic [CMD_BITS-1:0]              refill_command;
  logic [INDEX_BITS-1:0]            refill_entry;

  logic                             unused_scan_in;

  // ==========================================================================
  // Resets
  // ==========================================================================

  sam_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_reset_n)
  );

  sam_reset_sync u_port_reset_core (
    .clk        (core_clk),
    .rst_n      (p_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (port_reset_core_n)
  );

  sam_reset_sync u_port_reset (
    .clk        (p_clk),
    .rst_n      (p_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (port_reset_p_n)
  );

  sam_reset_sync u_core_reset_port (
    .clk        (p_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_reset_p_n)
  );

  // Either reset clears both ends of the FIFO. The core_clk side takes it
  // through one more register, so the read side's pointers, the read
  // enable, the clock gate and the idle flag all see it change at a clock
  // edge and at the same one. The request register, which only the core
  // reset clears, then never samples an enable that a port reset is
  // changing. The register still blocks reads before the write side's reset
  // can reach the read side through the two-stage pointer synchronizer.
  assign read_reset_async_n = core_reset_n & port_reset_core_n;

  always_ff @(posedge core_clk) begin
    read_reset_q <= read_reset_async_n;
  end

  assign read_reset_n  = read_reset_q | scan_mode;
  assign write_reset_n = port_reset_p_n & core_reset_p_n;

  // ==========================================================================
  // Regional clock gate
  // ==========================================================================

  assign busy = request_valid | burst_valid | command_valid | !table_empty | stat_parity_error;

  // Held open during either reset, because the gated logic resets
  // synchronously and needs edges.
  always_ff @(posedge core_clk) begin
    gate_enable <= !read_reset_n | !fifo_empty | busy;
  end

  sam_clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Port FIFO and enable handshake
  // ==========================================================================

  assign req_data = {req_parity, req_tag, req_write, req_len, req_addr};

  sam_port_enable u_enable (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .read_reset_n   (read_reset_n),
    .cfg_enable     (cfg_enable),
    .port_on        (port_on),
    .port_acked     (port_acked),
    .p_clk          (p_clk),
    .core_reset_p_n (core_reset_p_n),
    .write_open     (write_open)
  );

  sam_port_fifo u_fifo (
    .p_clk         (p_clk),
    .write_reset_n (write_reset_n),
    .write_open    (write_open),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .core_clk      (core_clk),
    .read_clk      (gated_clk),
    .read_reset_n  (read_reset_n),
    .read_enable   (read_enable),
    .read_data     (read_data),
    .empty         (fifo_empty)
  );

  // A read waits for the registered enable, which the gate passes next edge
  assign read_allowed = gate_enable & read_reset_n & !fifo_empty;

  // ==========================================================================
  // Request, split and hash
  // ==========================================================================

  sam_port_split u_split (
    .clk           (gated_clk),
    .reset_n       (core_reset_n),
    .read_allowed  (read_allowed),
    .read_data     (read_data),
    .read_enable   (read_enable),
    .burst_take    (burst_take),
    .burst_valid   (burst_valid),
    .burst_address (burst_address),
    .burst_index   (burst_index),
    .burst_write   (burst_write),
    .burst_tag     (burst_tag),
    .request_valid (request_valid),
    .parity_error  (stat_parity_error)
  );

  sam_port_hash_matrix u_hash_matrix (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .write   (cfg_hash_write),
    .row     (cfg_hash_row),
    .data    (cfg_hash_data),
    .mask    (hash_mask)
  );

  sam_port_hash u_hash (
    .clk             (gated_clk),
    .reset_n         (core_reset_n),
    .port_id         (port_id),
    .hash_mask       (hash_mask),
    .burst_valid     (burst_valid),
    .burst_address   (burst_address),
    .burst_index     (burst_index),
    .burst_write     (burst_write),
    .burst_tag       (burst_tag),
    .burst_take      (burst_take),
    .table_take      (table_take),
    .command_valid   (command_valid),
    .command         (command),
    .command_channel (command_channel)
  );

  // ==========================================================================
  // Outstanding table and skid slots
  // ==========================================================================

  sam_port_table #(
    .DEPTH      (ORT_DEPTH),
    .INDEX_BITS (INDEX_BITS)
  ) u_table (
    .clk             (gated_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .command_valid   (command_valid),
    .command         (command),
    .command_channel (command_channel),
    .table_take      (table_take),
    .table_empty     (table_empty),
    .slot_valid      (slot_valid),
    .load_bypass     (load_bypass),
    .load_refill     (load_refill),
    .release_valid   (release_valid),
    .release_entry   (release_entry),
    .bypass_channel  (bypass_channel),
    .bypass_entry    (bypass_entry),
    .refill_channel  (refill_channel),
    .refill_command  (refill_command),
    .refill_entry    (refill_entry)
  );

  sam_port_slots #(
    .INDEX_BITS (INDEX_BITS)
  ) u_slots (
    .clk            (gated_clk),
    .reset_n        (core_reset_n),
    .slot_grant     (slot_grant),
    .bypass_channel (bypass_channel),
    .bypass_command (command),
    .bypass_entry   (bypass_entry),
    .refill_channel (refill_channel),
    .refill_command (refill_command),
    .refill_entry   (refill_entry),
    .load_bypass    (load_bypass),
    .load_refill    (load_refill),
    .release_valid  (release_valid),
    .release_entry  (release_entry),
    .slot_valid     (slot_valid),
    .slot_cmd       (slot_word)
  );

  // The reserved field is zero in every command, so it does not leave the
  // partition. The top puts it back at the queue.
  for (genvar q = 0; q < CHANNELS; q++) begin : g_slot_pins
    assign slot_cmd[q*sam_pkg::SLOT_BITS +: sam_pkg::SLOT_BITS] = {slot_word[q*CMD_BITS + 63], slot_word[q*CMD_BITS +: 48]};
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // Disabled and idle. A FIFO under reset counts as empty, so a port reset
  // alone does not drop a reported idle.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stat_idle <= 1'b1;
    end else begin
      stat_idle <= !cfg_enable & !port_on & !port_acked & (fifo_empty | !read_reset_n) & !busy;
    end
  end

  // Chains are stitched after synthesis
  assign scan_out       = '0;
  assign unused_scan_in = ^scan_in;

endmodule
