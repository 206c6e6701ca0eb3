// ============================================================================
// sam_port_pick.sv  round-robin pick of one request
// ============================================================================

module sam_port_pick #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] mask,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] mask_next
);

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidate;
  logic [WIDTH-1:0] below;

  function automatic logic [WIDTH-1:0] prefix_or(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] result;
    result = value;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // Requests above the last pick go first
  assign masked    = request & mask;
  assign candidate = (|masked) ? masked : request;
  assign below     = prefix_or(candidate) << 1;
  assign grant     = candidate & ~below;
  assign mask_next = prefix_or(grant) << 1;

endmodule
