// ============================================================================
// sam_port_split.sv  request parity check and burst split
// ============================================================================

module sam_port_split (
  input  logic                           clk,
  input  logic                           reset_n,

  // FIFO read
  input  logic                           read_allowed,
  input  logic [sam_pkg::REQ_BITS-1:0]   read_data,
  output logic                           read_enable,

  // Burst out
  input  logic                           burst_take,
  output logic                           burst_valid,
  output logic [sam_pkg::BURST_BITS-1:0] burst_address,
  output logic [1:0]                     burst_index,
  output logic                           burst_write,
  output logic [sam_pkg::TAG_BITS-1:0]   burst_tag,

  // Status
  output logic                           request_valid,
  output logic                           parity_error
);

  import sam_pkg::REQ_BITS;
  import sam_pkg::BURST_BITS;
  import sam_pkg::TAG_BITS;

  localparam int UPPER_BITS = BURST_BITS - 2;

  logic [REQ_BITS-1:0]   request;
  logic [BURST_BITS-1:0] request_line;
  logic [1:0]            request_length;
  logic                  request_write;
  logic [TAG_BITS-1:0]   request_tag;
  logic [1:0]            burst_count;
  logic                  parity_bad;
  logic                  burst_free;
  logic                  last_burst;
  logic                  issue;
  logic                  request_done;
  logic [2:0]            line_low;
  logic [BURST_BITS-1:0] line_next;

  // Incrementer with a parallel-prefix carry
  function automatic logic [UPPER_BITS-1:0] increment(input logic [UPPER_BITS-1:0] value,
                                                      input logic                  carry);
    logic [UPPER_BITS-1:0] ones;
    logic [UPPER_BITS-1:0] fill;
    ones = value;
    for (int step = 1; step < UPPER_BITS; step = step * 2) begin
      fill = (UPPER_BITS'(1) << step) - UPPER_BITS'(1);
      ones = ones & ((ones << step) | fill);
    end
    return value ^ ({ones[UPPER_BITS-2:0], 1'b1} & {UPPER_BITS{carry}});
  endfunction

  // Request fields
  assign request_line   = request[39:6];
  assign request_length = request[41:40];
  assign request_write  = request[42];
  assign request_tag    = request[54:43];

  // Control
  assign parity_bad   = ^request;
  assign burst_free   = !burst_valid | burst_take;
  assign last_burst   = burst_count == request_length;
  assign issue        = request_valid & !parity_bad & burst_free;
  assign request_done = request_valid & (parity_bad | (burst_free & last_burst));
  assign read_enable  = read_allowed & (!request_valid | request_done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      burst_count   <= '0;
      burst_valid   <= 1'b0;
      parity_error  <= 1'b0;
    end else begin
      if (read_enable) begin
        request_valid <= 1'b1;
      end else if (request_done) begin
        request_valid <= 1'b0;
      end

      if (request_done) begin
        burst_count <= '0;
      end else if (issue) begin
        burst_count <= burst_count + 2'd1;
      end

      if (burst_free) begin
        burst_valid <= issue;
      end

      parity_error <= request_valid & parity_bad;
    end
  end

  // Burst line address
  assign line_low  = {1'b0, request_line[1:0]} + {1'b0, burst_count};
  assign line_next = {increment(request_line[BURST_BITS-1:2], line_low[2]), line_low[1:0]};

  // Data registers
  always_ff @(posedge clk) begin
    if (read_enable) begin
      request <= read_data;
    end

    if (issue) begin
      burst_address <= line_next;
      burst_index   <= burst_count;
      burst_write   <= request_write;
      burst_tag     <= request_tag;
    end
  end

endmodule
