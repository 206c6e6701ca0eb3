// ============================================================================
// sam_sync.sv  two-stage synchronizer for static or Gray-coded buses
// ============================================================================

module sam_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // No reset on purpose: the source is reset for longer than two edges of
  // this clock, so both stages hold the source's reset value when it ends.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
