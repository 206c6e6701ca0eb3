// ============================================================================
// sam_reset_sync.sv  asynchronous-assert, synchronous-release reset
// ============================================================================

module sam_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Shift mode holds every synchronous reset released, so chains shift.
  assign rst_n_sync = stage2 | scan_mode;

endmodule
