// ============================================================================
// sam_port_hash.sv  address hash and command word build
// ============================================================================

module sam_port_hash (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic [2:0]                     port_id,
  input  logic [sam_pkg::HASH_ROWS*sam_pkg::RC_BITS-1:0] hash_mask,

  // Burst in
  input  logic                           burst_valid,
  input  logic [sam_pkg::BURST_BITS-1:0] burst_address,
  input  logic [1:0]                     burst_index,
  input  logic                           burst_write,
  input  logic [sam_pkg::TAG_BITS-1:0]   burst_tag,
  output logic                           burst_take,

  // Command out
  input  logic                           table_take,
  output logic                           command_valid,
  output logic [sam_pkg::CMD_BITS-1:0]   command,
  output logic [sam_pkg::CHANNELS-1:0]   command_channel
);

  import sam_pkg::RC_BITS;
  import sam_pkg::HASH_ROWS;
  import sam_pkg::CMD_BITS;
  import sam_pkg::BURST_BITS;
  import sam_pkg::TAG_BITS;
  import sam_pkg::CHANNELS;
  import sam_pkg::B_COL_LO;
  import sam_pkg::B_BANK_LO;
  import sam_pkg::B_BG_LO;
  import sam_pkg::B_SID_LO;
  import sam_pkg::B_PC;
  import sam_pkg::B_CHANNEL_LO;
  import sam_pkg::B_ROW_LO;
  import sam_pkg::CMD_BURST_LO;
  import sam_pkg::CMD_PORT_LO;
  import sam_pkg::CMD_WRITE;
  import sam_pkg::CMD_TAG_LO;
  import sam_pkg::CMD_ROW_LO;
  import sam_pkg::CMD_COL_LO;
  import sam_pkg::CMD_BG_LO;
  import sam_pkg::CMD_BANK_LO;
  import sam_pkg::CMD_SID_LO;
  import sam_pkg::CMD_PC;
  import sam_pkg::CMD_PARITY;

  logic [RC_BITS-1:0]   row_column;
  logic [HASH_ROWS-1:0] field;
  logic [HASH_ROWS-1:0] hashed;
  logic [CMD_BITS-1:0]  word;
  logic                 command_free;

  // Fields in hash order
  assign row_column = burst_address[BURST_BITS-1:B_COL_LO];
  assign field      = {burst_address[B_BANK_LO+1:B_BANK_LO],
                       burst_address[B_BG_LO+1:B_BG_LO],
                       burst_address[B_SID_LO+1:B_SID_LO],
                       burst_address[B_PC],
                       burst_address[B_CHANNEL_LO+3:B_CHANNEL_LO]};

  for (genvar h = 0; h < HASH_ROWS; h++) begin : g_hash
    assign hashed[h] = field[h] ^ (^(row_column & hash_mask[h*RC_BITS +: RC_BITS]));
  end

  // Command word
  always_comb begin
    word                              = '0;
    word[CMD_BURST_LO +: 2]           = burst_index;
    word[CMD_PORT_LO +: 3]            = port_id;
    word[CMD_WRITE]                   = burst_write;
    word[CMD_TAG_LO +: TAG_BITS]      = burst_tag;
    word[CMD_ROW_LO +: 17]            = burst_address[BURST_BITS-1:B_ROW_LO];
    word[CMD_COL_LO +: 6]             = burst_address[B_ROW_LO-1:B_COL_LO];
    word[CMD_BG_LO +: 2]              = hashed[8:7];
    word[CMD_BANK_LO +: 2]            = hashed[10:9];
    word[CMD_SID_LO +: 2]             = hashed[6:5];
    word[CMD_PC]                      = hashed[4];
    word[CMD_PARITY]                  = ^word[CMD_PARITY-1:0];
  end

  // Command register
  assign command_free = !command_valid | table_take;
  assign burst_take   = command_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
    end else if (command_free) begin
      command_valid <= burst_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_free && burst_valid) begin
      command         <= word;
      command_channel <= CHANNELS'(1) << hashed[3:0];
    end
  end

endmodule
