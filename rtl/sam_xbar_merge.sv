// ============================================================================
// sam_xbar_merge.sv  crossbar last level at one queue macro
// ============================================================================

module sam_xbar_merge (
  input  logic [63:0] west_cmd,
  input  logic [63:0] east_cmd,
  output logic [63:0] queue_cmd
);

  assign queue_cmd = west_cmd | east_cmd;

endmodule
