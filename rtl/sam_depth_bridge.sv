// ============================================================================
// sam_depth_bridge.sv  credit depths carried into mem_clk
// ============================================================================

module sam_depth_bridge (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [95:0] depth_config,
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  output logic [95:0] depth
);

  logic        request;
  logic        request_sync;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        idle;
  logic        load_allowed;
  logic [95:0] shadow;

  // Source side
  // The shadow has no reset and is loaded only between handshakes. A reset
  // that changed it mid-handshake could hand mem_clk a mix of two values.
  // The core reset outlasts any handshake in flight, so both toggles agree
  // again before the first load.
  sam_sync u_acknowledge_sync (
    .clk (core_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign idle = request == acknowledge_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else if (idle) begin
      request <= ~request;
    end
  end

  // The shadow's load enable takes the reset through a register, so a
  // reset's asynchronous assertion never reaches the shadow's bits between
  // clock edges.
  always_ff @(posedge core_clk) begin
    load_allowed <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (load_allowed && idle) begin
      shadow <= depth_config;
    end
  end

  // Destination side
  sam_sync u_request_sync (
    .clk (mem_clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge mem_clk) begin
    if (!mem_rst_n) begin
      acknowledge <= 1'b0;
      depth <= {16{6'd8}};
    end else if (request_sync != acknowledge) begin
      acknowledge <= request_sync;
      depth <= shadow;
    end
  end

endmodule
