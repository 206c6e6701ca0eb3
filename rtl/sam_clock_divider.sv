// ============================================================================
// sam_clock_divider.sv  divide-by-two clock for cfg_clk
// ============================================================================

module sam_clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk
);

  // Asynchronous reset holds the divided clock low for the whole reset,
  // because nothing on it can take a synchronous reset before it toggles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divided_clk <= 1'b0;
    end else begin
      divided_clk <= ~divided_clk;
    end
  end

endmodule
