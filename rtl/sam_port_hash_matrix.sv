// ============================================================================
// sam_port_hash_matrix.sv  partition copy of the hash mask rows
// ============================================================================

module sam_port_hash_matrix (
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       write,
  input  logic [3:0]                 row,
  input  logic [sam_pkg::RC_BITS-1:0] data,
  output logic [sam_pkg::HASH_ROWS*sam_pkg::RC_BITS-1:0] mask
);

  for (genvar h = 0; h < sam_pkg::HASH_ROWS; h++) begin : g_row
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        mask[h*sam_pkg::RC_BITS +: sam_pkg::RC_BITS] <= '0;
      end else if (write && row == 4'(h)) begin
        mask[h*sam_pkg::RC_BITS +: sam_pkg::RC_BITS] <= data;
      end
    end
  end

endmodule
