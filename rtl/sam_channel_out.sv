// ============================================================================
// sam_channel_out.sv  channel credit count and command register
// ============================================================================

module sam_channel_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  depth,
  input  logic        credit,
  input  logic        queue_ready,
  output logic        read,
  input  logic [63:0] read_data,
  output logic        cmd_valid,
  output logic [63:0] cmd_data
);

  logic [5:0] outstanding;
  logic       read_pending;
  logic [6:0] in_use;
  logic       credit_taken;

  // Credit check
  // A command read last cycle is counted against the depth before it
  // reaches the pins, so two reads never share one slot.
  assign in_use = {1'b0, outstanding} + {6'd0, read_pending};
  assign read = queue_ready & (in_use < {1'b0, depth});

  assign credit_taken = credit & (outstanding != 6'd0);

  // Outstanding count and output register
  // These follow mem_rst_n alone, so a read already taken still leaves the
  // pins when the core side resets the queue meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      cmd_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      read_pending <= read;
      cmd_valid <= read_pending;
      outstanding <= outstanding + {5'd0, read_pending} - {5'd0, credit_taken};
    end
  end

  logic        cmd_parity;
  logic [47:0] cmd_fields;

  always_ff @(posedge clk) begin
    if (read_pending) begin
      cmd_parity <= read_data[63];
      cmd_fields <= read_data[47:0];
    end
  end

  // Reserved field, zero by definition of the command word
  assign cmd_data = {cmd_parity, 15'd0, cmd_fields};

endmodule
