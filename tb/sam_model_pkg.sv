// ============================================================================
// sam_model_pkg.sv  reference model of split, hash and command word
// ============================================================================

package sam_model_pkg;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int PORTS      = 8;
  localparam int CHANNELS   = 16;
  localparam int GROUPS     = 4;
  localparam int HASH_ROWS  = 11;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_PORT_ENABLE  = 12'h004;
  localparam logic [11:0] REG_PORT_IDLE    = 12'h008;
  localparam logic [11:0] REG_HASH_STATUS  = 12'h00C;
  localparam logic [11:0] REG_PORT_ERR     = 12'h040;
  localparam logic [11:0] REG_HASH_MASK    = 12'h080;
  localparam logic [11:0] REG_CREDIT_DEPTH = 12'h0C0;

  localparam logic [31:0] ID_VALUE         = 32'h53414D01;
  localparam int          DEPTH_RESET      = 8;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [39:0] addr;
    logic [1:0]  len;
    logic        write;
    logic [11:0] tag;
    logic        parity;
  } request_t;

  typedef logic [HASH_ROWS-1:0][22:0] hash_matrix_t;

  // ==========================================================================
  // Request parity
  // ==========================================================================

  function automatic logic request_parity_ok(request_t request);
    return (^request) == 1'b0;
  endfunction

  function automatic logic request_parity_bit(logic [39:0] addr, logic [1:0] len,
                                              logic write, logic [11:0] tag);
    return ^{addr, len, write, tag};
  endfunction

  // ==========================================================================
  // Burst split
  // ==========================================================================

  function automatic logic [33:0] burst_address(logic [39:0] addr, int index);
    return addr[39:6] + 34'(index);
  endfunction

  // ==========================================================================
  // Hash
  // ==========================================================================

  // Hashed bit h takes its own field bit from the burst address at these
  // places: channel 0 to 3, pseudo-channel, stack ID 0 and 1, bank group 0
  // and 1, bank 0 and 1.
  function automatic int field_place(int h);
    case (h)
      0:       return 0;
      1:       return 1;
      2:       return 2;
      3:       return 3;
      4:       return 4;
      5:       return 9;
      6:       return 10;
      7:       return 5;
      8:       return 6;
      9:       return 7;
      default: return 8;
    endcase
  endfunction

  function automatic logic [HASH_ROWS-1:0] hashed_bits(logic [33:0] burst, hash_matrix_t matrix);
    logic [22:0]           row_column;
    logic [HASH_ROWS-1:0]  hashed;

    row_column = burst[33:11];
    for (int h = 0; h < HASH_ROWS; h++)
      hashed[h] = burst[field_place(h)] ^ (^(row_column & matrix[h]));
    return hashed;
  endfunction

  function automatic logic [3:0] channel_of(logic [33:0] burst, hash_matrix_t matrix);
    logic [HASH_ROWS-1:0] hashed;

    hashed = hashed_bits(burst, matrix);
    return hashed[3:0];
  endfunction

  // Channel, pseudo-channel, stack ID, bank group, bank, row and column
  // together, used to look for two bursts that land on one location.
  function automatic logic [33:0] location_of(logic [33:0] burst, hash_matrix_t matrix);
    logic [HASH_ROWS-1:0] hashed;

    hashed = hashed_bits(burst, matrix);
    return {burst[33:11], hashed};
  endfunction

  // ==========================================================================
  // Command word
  // ==========================================================================

  function automatic logic [63:0] command_word(int port, int index, logic write,
                                               logic [11:0] tag, logic [33:0] burst,
                                               hash_matrix_t matrix);
    logic [HASH_ROWS-1:0] hashed;
    logic [63:0]          command;

    hashed          = hashed_bits(burst, matrix);
    command         = '0;
    command[47:46]  = 2'(index);
    command[45:43]  = 3'(port);
    command[42]     = write;
    command[41:30]  = tag;
    command[29:13]  = burst[33:17];
    command[12:7]   = burst[16:11];
    command[6:5]    = hashed[8:7];
    command[4:3]    = hashed[10:9];
    command[2:1]    = hashed[6:5];
    command[0]      = hashed[4];
    command[63]     = ^command[62:0];
    return command;
  endfunction

  function automatic string describe(logic [63:0] command);
    return $sformatf("parity %0d rsvd %h burst %0d port %0d write %0d tag %h row %h col %h bg %0d bank %0d sid %0d pc %0d",
                     command[63], command[62:48], command[47:46], command[45:43],
                     command[42], command[41:30], command[29:13], command[12:7],
                     command[6:5], command[4:3], command[2:1], command[0]);
  endfunction

  // Names the fields in which two command words differ.
  function automatic string field_difference(logic [63:0] expected, logic [63:0] seen);
    string text;

    text = "";
    if (expected[63] != seen[63])          text = {text, " parity"};
    if (expected[62:48] != seen[62:48])    text = {text, " reserved"};
    if (expected[47:46] != seen[47:46])    text = {text, " burst"};
    if (expected[45:43] != seen[45:43])    text = {text, " port"};
    if (expected[42] != seen[42])          text = {text, " write"};
    if (expected[41:30] != seen[41:30])    text = {text, " tag"};
    if (expected[29:13] != seen[29:13])    text = {text, " row"};
    if (expected[12:7] != seen[12:7])      text = {text, " column"};
    if (expected[6:5] != seen[6:5])        text = {text, " bank_group"};
    if (expected[4:3] != seen[4:3])        text = {text, " bank"};
    if (expected[2:1] != seen[2:1])        text = {text, " stack_id"};
    if (expected[0] != seen[0])            text = {text, " pseudo_channel"};
    return text;
  endfunction

endpackage
