// ============================================================================
// sam_pkg.sv  shared sizes and command word fields
// ============================================================================

package sam_pkg;

  // Sizes
  localparam int PORTS        = 8;
  localparam int CHANNELS     = 16;
  localparam int GROUPS       = 4;
  localparam int ADDR_BITS    = 40;
  localparam int BURST_BITS   = 34;
  localparam int TAG_BITS     = 12;
  localparam int REQ_BITS     = 56;
  localparam int CMD_BITS     = 64;
  localparam int SLOT_BITS    = 49;
  localparam int HASH_ROWS    = 11;
  localparam int RC_BITS      = 23;
  localparam int QUEUE_DEPTH  = 64;
  localparam int QPTR_BITS    = 7;
  localparam int DEPTH_BITS   = 6;
  localparam int SCAN_CHAINS  = 4;

  // Command word
  localparam int CMD_PARITY   = 63;
  localparam int CMD_BURST_LO = 46;
  localparam int CMD_PORT_LO  = 43;
  localparam int CMD_WRITE    = 42;
  localparam int CMD_TAG_LO   = 30;
  localparam int CMD_ROW_LO   = 13;
  localparam int CMD_COL_LO   = 7;
  localparam int CMD_BG_LO    = 5;
  localparam int CMD_BANK_LO  = 3;
  localparam int CMD_SID_LO   = 1;
  localparam int CMD_PC       = 0;

  // Burst address fields
  localparam int B_CHANNEL_LO = 0;
  localparam int B_PC         = 4;
  localparam int B_BG_LO      = 5;
  localparam int B_BANK_LO    = 7;
  localparam int B_SID_LO     = 9;
  localparam int B_COL_LO     = 11;
  localparam int B_ROW_LO     = 17;

endpackage
