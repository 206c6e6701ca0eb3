// ============================================================================
// sam_xbar_pair.sv  crossbar second level joining two columns
// ============================================================================

module sam_xbar_pair (
  input  logic [783:0] west_cmd,
  input  logic [783:0] east_cmd,
  output logic [783:0] pair_cmd
);

  assign pair_cmd = west_cmd | east_cmd;

endmodule
