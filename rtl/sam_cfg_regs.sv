// ============================================================================
// sam_cfg_regs.sv  AXI4-Lite slave and register file
// ============================================================================

module sam_cfg_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [11:2]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [22:0]  wdata,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [11:2]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [31:0]  rdata,
  output logic [1:0]   rresp,

  input  logic [7:0]   idle_status,
  input  logic [127:0] error_count,
  output logic [7:0]   port_enable,
  output logic         hash_toggle,
  output logic [3:0]   hash_row,
  output logic [22:0]  hash_data,
  output logic         clear_toggle,
  output logic [2:0]   clear_port,
  output logic [95:0]  credit_depth
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE       = 32'h53414D01;

  localparam logic [9:0]  WORD_ID        = 10'h000;
  localparam logic [9:0]  WORD_ENABLE    = 10'h001;
  localparam logic [9:0]  WORD_IDLE      = 10'h002;
  localparam logic [9:0]  WORD_STATUS    = 10'h003;
  localparam logic [9:0]  WORD_ERROR     = 10'h010;
  localparam logic [9:0]  WORD_HASH      = 10'h020;
  localparam logic [9:0]  WORD_DEPTH     = 10'h030;

  localparam logic [1:0]  RESP_OKAY      = 2'b00;
  localparam logic [1:0]  RESP_SLVERR    = 2'b10;
  localparam logic [1:0]  RESP_DECERR    = 2'b11;

  logic [22:0] hash_mask [11];
  logic [5:0]  depth_reg [16];
  logic [7:0]  port_idle;
  logic        hash_allowed;

  assign port_idle = idle_status & ~port_enable;
  assign hash_allowed = (port_enable == 8'h00) & (port_idle == 8'hFF);

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        write_address_held;
  logic [9:0]  write_word;
  logic        write_data_held;
  logic [22:0] write_value;
  logic        write_go;
  logic        write_bvalid;

  logic        write_to_enable;
  logic        write_to_error;
  logic        write_to_hash;
  logic        write_to_depth;
  logic        write_to_readonly;

  // Write address and data are held until the response is taken, which
  // also keeps the next address out until then.
  assign awready = rst_n & ~write_address_held;
  assign wready = rst_n & ~write_data_held;
  assign bvalid = rst_n & write_bvalid;
  assign write_go = write_address_held & write_data_held & ~write_bvalid;

  assign write_to_enable = write_word == WORD_ENABLE;
  assign write_to_error = write_word[9:3] == WORD_ERROR[9:3];
  assign write_to_hash = (write_word[9:4] == WORD_HASH[9:4]) & (write_word[3:0] < 4'd11);
  assign write_to_depth = write_word[9:4] == WORD_DEPTH[9:4];
  assign write_to_readonly = (write_word == WORD_ID) | (write_word == WORD_IDLE) | (write_word == WORD_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_bvalid <= 1'b0;
      bresp <= RESP_OKAY;
    end else begin
      if (awvalid && awready) begin
        write_address_held <= 1'b1;
      end
      if (wvalid && wready) begin
        write_data_held <= 1'b1;
      end

      if (write_go) begin
        write_bvalid <= 1'b1;
        if (write_to_hash && !hash_allowed) begin
          bresp <= RESP_SLVERR;
        end else if (write_to_enable || write_to_error || write_to_hash || write_to_depth || write_to_readonly) begin
          bresp <= RESP_OKAY;
        end else begin
          bresp <= RESP_DECERR;
        end
      end

      if (write_bvalid && bready) begin
        write_bvalid <= 1'b0;
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
      end
    end
  end

  // The holding registers load from the held flags, not the ready pins,
  // so a reset's asynchronous assertion changes none of their enables.
  always_ff @(posedge clk) begin
    if (awvalid && !write_address_held) begin
      write_word <= awaddr;
    end
    if (wvalid && !write_data_held) begin
      write_value <= wdata;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= '0;
      hash_toggle <= 1'b0;
      hash_row <= '0;
      hash_data <= '0;
      clear_toggle <= 1'b0;
      clear_port <= '0;
      for (int c = 0; c < 16; c++) begin
        depth_reg[c] <= 6'd8;
      end
      for (int h = 0; h < 11; h++) begin
        hash_mask[h] <= '0;
      end
    end else if (write_go) begin
      if (write_to_enable) begin
        port_enable <= write_value[7:0];
      end

      if (write_to_error) begin
        clear_toggle <= ~clear_toggle;
        clear_port <= write_word[2:0];
      end

      if (write_to_hash && hash_allowed) begin
        hash_mask[write_word[3:0]] <= write_value[22:0];
        hash_toggle <= ~hash_toggle;
        hash_row <= write_word[3:0];
        hash_data <= write_value[22:0];
      end

      if (write_to_depth) begin
        depth_reg[write_word[3:0]] <= write_value[5:0];
      end
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_depth
    assign credit_depth[6*c +: 6] = depth_reg[c];
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic        read_address_held;
  logic [9:0]  read_word;
  logic        read_go;
  logic        read_rvalid;
  logic [31:0] read_value;
  logic        read_mapped;
  logic [3:0]  read_index;
  logic        read_from_error;
  logic        read_from_hash;
  logic        read_from_depth;

  assign arready = rst_n & ~read_address_held;
  assign rvalid = rst_n & read_rvalid;
  assign read_go = read_address_held & ~read_rvalid;

  // Read decode
  assign read_index = read_word[3:0];
  assign read_from_error = read_word[9:3] == WORD_ERROR[9:3];
  assign read_from_hash = (read_word[9:4] == WORD_HASH[9:4]) & (read_index < 4'd11);
  assign read_from_depth = read_word[9:4] == WORD_DEPTH[9:4];

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (read_word == WORD_ID) begin
      read_value = ID_VALUE;
    end else if (read_word == WORD_ENABLE) begin
      read_value[7:0] = port_enable;
    end else if (read_word == WORD_IDLE) begin
      read_value[7:0] = port_idle;
    end else if (read_word == WORD_STATUS) begin
      read_value[0] = hash_allowed;
    end else if (read_from_error) begin
      read_value[15:0] = error_count[16*read_index[2:0] +: 16];
    end else if (read_from_hash) begin
      read_value[22:0] = hash_mask[read_index];
    end else if (read_from_depth) begin
      read_value[5:0] = depth_reg[read_index];
    end else begin
      read_mapped = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address_held <= 1'b0;
      read_rvalid <= 1'b0;
      rdata <= '0;
      rresp <= RESP_OKAY;
    end else begin
      if (arvalid && arready) begin
        read_address_held <= 1'b1;
      end

      if (read_go) begin
        read_rvalid <= 1'b1;
        rdata <= read_value;
        rresp <= read_mapped ? RESP_OKAY : RESP_DECERR;
      end

      if (read_rvalid && rready) begin
        read_rvalid <= 1'b0;
        read_address_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arvalid && !read_address_held) begin
      read_word <= araddr;
    end
  end

endmodule
