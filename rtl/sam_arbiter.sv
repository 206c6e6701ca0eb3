// ============================================================================
// sam_arbiter.sv  eight-way round-robin arbiter for one queue
// ============================================================================

module sam_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] valid,
  input  logic       open,
  output logic [7:0] grant,
  output logic       granted
);

  logic [7:0]      after_last;
  logic [7:0][7:0] ahead;
  logic [7:0]      masked_valid;
  logic [7:0]      masked_before;
  logic [7:0]      valid_before;
  logic            masked_seen;
  logic            valid_seen;
  logic            masked_any;

  // Priority matrix
  // ahead[i][j] says port j goes before port i. It comes from the pointer
  // register alone, so each late slot valid passes one AND and one OR tree
  // before its grant.
  for (genvar i = 0; i < 8; i++) begin : g_port
    for (genvar j = 0; j < 8; j++) begin : g_other
      if (j < i) begin : g_below
        assign ahead[i][j] = after_last[j] | ~after_last[i];
      end else if (j > i) begin : g_above
        assign ahead[i][j] = after_last[j] & ~after_last[i];
      end else begin : g_self
        assign ahead[i][j] = 1'b0;
      end
    end

    assign grant[i] = open & valid[i] & ~|(valid & ahead[i]);
  end

  assign granted = open & |valid;

  // Pointer update
  // Ports above the winner are the prefix OR of the requests below each
  // position, so the update runs beside the grant instead of after it.
  assign masked_valid = valid & after_last;
  assign masked_any = |masked_valid;

  always_comb begin
    masked_seen = 1'b0;
    valid_seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      masked_before[i] = masked_seen;
      valid_before[i] = valid_seen;
      masked_seen = masked_seen | masked_valid[i];
      valid_seen = valid_seen | valid[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (granted) begin
      after_last <= masked_any ? masked_before : valid_before;
    end
  end

endmodule
