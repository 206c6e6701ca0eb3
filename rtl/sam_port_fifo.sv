// ============================================================================
// sam_port_fifo.sv  port request FIFO from p_clk to core_clk
// ============================================================================

module sam_port_fifo (
  // Write side
  input  logic                         p_clk,
  input  logic                         write_reset_n,
  input  logic                         write_open,
  input  logic                         scan_en,
  input  logic                         req_valid,
  output logic                         req_ready,
  input  logic [sam_pkg::REQ_BITS-1:0] req_data,

  // Read side
  input  logic                         core_clk,
  input  logic                         read_clk,
  input  logic                         read_reset_n,
  input  logic                         read_enable,
  output logic [sam_pkg::REQ_BITS-1:0] read_data,
  output logic                         empty
);

  localparam int ENTRIES = 8;

  logic                         accept;
  logic                         ready_q;
  logic [3:0]                   write_bin;
  logic [3:0]                   write_gray;
  logic [3:0]                   write_bin_next;
  logic [3:0]                   write_gray_next;
  logic [3:0]                   write_gray_sync;
  logic [3:0]                   read_bin;
  logic [3:0]                   read_gray;
  logic [3:0]                   read_bin_next;
  logic [3:0]                   read_gray_sync;
  logic [3:0]                   full_pattern;
  logic                         ready_on_push;
  (* keep *) logic              ready_on_hold;
  (* keep *) logic              ready_if_valid;
  logic [sam_pkg::REQ_BITS-1:0] storage [ENTRIES];

  // ==========================================================================
  // Write side
  // ==========================================================================

  // The push follows the registered ready, not the pin: a reset's
  // asynchronous assertion then changes no enable of the pointer or the
  // words. A word pushed at the first edge inside a reset is never read,
  // since the read side is held before its pointer crosses.
  assign accept          = req_valid & ready_q;
  assign write_bin_next  = write_bin + 4'd1;
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);
  assign full_pattern    = {~read_gray_sync[3:2], read_gray_sync[1:0]};

  // Ready is registered for the output budget, so it looks one write ahead.
  // Both outcomes come from registers and req_valid only selects between
  // them, because it arrives late in the p_clk cycle. They are kept as nets,
  // or synthesis folds req_valid back in ahead of the full compare.
  assign ready_on_push   = write_open & (write_gray_next != full_pattern);
  assign ready_on_hold   = write_open & (write_gray != full_pattern);
  assign ready_if_valid  = ready_q ? ready_on_push : ready_on_hold;

  always_ff @(posedge p_clk) begin
    if (!write_reset_n) begin
      write_bin  <= '0;
      write_gray <= '0;
      ready_q    <= 1'b0;
    end else begin
      if (accept) begin
        write_bin  <= write_bin_next;
        write_gray <= write_gray_next;
      end
      ready_q <= req_valid ? ready_if_valid : ready_on_hold;
    end
  end

  // The reset synchronizers assert asynchronously, so ready drops at once
  // and no request is taken at the first edge inside a reset.
  assign req_ready = ready_q & write_reset_n;

  // Storage behind per-entry clock gates
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                         entry_write;
    logic                         entry_clk;
    logic [sam_pkg::REQ_BITS-1:0] word;

    assign entry_write = accept & (write_bin[2:0] == 3'(i));

    sam_clock_gate u_gate (
      .clk         (p_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= req_data;
    end

    assign storage[i] = word;
  end

  sam_sync #(.WIDTH(4)) u_read_sync (
    .clk (p_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_reset_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  assign read_data = storage[read_bin[2:0]];

  // Synchronizer and empty compare run on the ungated clock
  sam_sync #(.WIDTH(4)) u_write_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign empty = write_gray_sync == read_gray;

endmodule
