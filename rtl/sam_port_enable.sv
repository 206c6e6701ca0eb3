// ============================================================================
// sam_port_enable.sv  port enable and p_clk acknowledgement handshake
// ============================================================================

module sam_port_enable (
  // Core side, ungated
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic read_reset_n,
  input  logic cfg_enable,
  output logic port_on,
  output logic port_acked,

  // Port side
  input  logic p_clk,
  input  logic core_reset_p_n,
  output logic write_open
);

  logic read_up;
  logic ack_sync;
  logic on_sync;
  logic read_up_sync;
  logic hold_first;
  logic hold_second;
  logic ack;

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Four-phase: a new enable level is sent only once the last one has come
  // back, so an acknowledgement seen here is never left over from an
  // earlier level.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      port_on    <= 1'b0;
      port_acked <= 1'b0;
    end else begin
      port_acked <= ack_sync;
      if (port_acked == port_on) begin
        port_on <= cfg_enable;
      end
    end
  end

  // Read side out of reset
  always_ff @(posedge core_clk) begin
    read_up <= read_reset_n;
  end

  sam_sync u_ack_sync (
    .clk (core_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // ==========================================================================
  // Port side
  // ==========================================================================

  sam_sync u_on_sync (
    .clk (p_clk),
    .d   (port_on),
    .q   (on_sync)
  );

  sam_sync u_up_sync (
    .clk (p_clk),
    .d   (read_up),
    .q   (read_up_sync)
  );

  assign write_open = on_sync & read_up_sync;

  // The acknowledgement falls two p_clk edges after the last edge at which
  // ready could still be 1, so the final write pointer crosses first.
  // Only the core reset clears it, because a port reset alone must not
  // stall the handshake.
  always_ff @(posedge p_clk) begin
    if (!core_reset_p_n) begin
      hold_first  <= 1'b0;
      hold_second <= 1'b0;
      ack         <= 1'b0;
    end else begin
      hold_first  <= on_sync;
      hold_second <= hold_first;
      ack         <= on_sync | hold_first | hold_second;
    end
  end

endmodule
