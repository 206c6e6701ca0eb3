// ============================================================================
// sam_xbar_merge.sv  crossbar last level at one queue macro
// ============================================================================

module sam_xbar_merge (
  input  logic [48:0] west_cmd,
  input  logic [48:0] east_cmd,
  output logic [63:0] queue_cmd
);

  logic [48:0] merged;

  assign merged = west_cmd | east_cmd;

  // Reserved field back in place, zero
  assign queue_cmd = {merged[48], 15'd0, merged[47:0]};

endmodule
