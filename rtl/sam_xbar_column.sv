// ============================================================================
// sam_xbar_column.sv  crossbar first level beside one partition column
// ============================================================================

module sam_xbar_column (
  input  logic [15:0]  south_grant,
  input  logic [783:0] south_cmd,
  input  logic [15:0]  north_grant,
  input  logic [783:0] north_cmd,
  output logic [783:0] column_cmd
);

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      column_cmd[49*q +: 49] = (south_cmd[49*q +: 49] & {49{south_grant[q]}})
                             | (north_cmd[49*q +: 49] & {49{north_grant[q]}});
    end
  end

endmodule
