// ============================================================================
// sam_port_slots.sv  skid slots at the partition edge
// ============================================================================

module sam_port_slots #(
  parameter int INDEX_BITS = 6
) (
  input  logic                                    clk,
  input  logic                                    reset_n,

  // Grants from the top
  input  logic [sam_pkg::CHANNELS-1:0]            slot_grant,

  // Candidates
  input  logic [sam_pkg::CHANNELS-1:0]            bypass_channel,
  input  logic [sam_pkg::CMD_BITS-1:0]            bypass_command,
  input  logic [INDEX_BITS-1:0]                   bypass_entry,
  input  logic [sam_pkg::CHANNELS-1:0]            refill_channel,
  input  logic [sam_pkg::CMD_BITS-1:0]            refill_command,
  input  logic [INDEX_BITS-1:0]                   refill_entry,

  // Loads and releases to the table
  output logic [sam_pkg::CHANNELS-1:0]            load_bypass,
  output logic [sam_pkg::CHANNELS-1:0]            load_refill,
  output logic [sam_pkg::CHANNELS-1:0]            release_valid,
  output logic [sam_pkg::CHANNELS*INDEX_BITS-1:0] release_entry,

  // Slots
  output logic [sam_pkg::CHANNELS-1:0]            slot_valid,
  output logic [sam_pkg::CHANNELS*sam_pkg::CMD_BITS-1:0] slot_cmd
);

  import sam_pkg::CHANNELS;
  import sam_pkg::CMD_BITS;

  logic [CHANNELS-1:0]   slot_open;
  logic [INDEX_BITS-1:0] slot_entry [CHANNELS];

  // The grant arrives late in the cycle, so it only clears slot_valid and is
  // registered for the release. A slot is loaded only when it was empty at
  // the start of the cycle, which leaves it empty for one cycle after a grant.
  assign slot_open   = ~slot_valid;
  assign load_bypass = bypass_channel & slot_open;
  assign load_refill = refill_channel & slot_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid    <= '0;
      release_valid <= '0;
    end else begin
      slot_valid    <= load_bypass | load_refill | (slot_valid & ~slot_grant);
      release_valid <= slot_grant;
    end
  end

  // Command and entry registers
  always_ff @(posedge clk) begin
    for (int q = 0; q < CHANNELS; q++) begin
      if (load_bypass[q]) begin
        slot_cmd[q*CMD_BITS +: CMD_BITS] <= bypass_command;
        slot_entry[q]                    <= bypass_entry;
      end else if (load_refill[q]) begin
        slot_cmd[q*CMD_BITS +: CMD_BITS] <= refill_command;
        slot_entry[q]                    <= refill_entry;
      end
      release_entry[q*INDEX_BITS +: INDEX_BITS] <= slot_entry[q];
    end
  end

endmodule
