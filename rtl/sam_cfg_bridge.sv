// ============================================================================
// sam_cfg_bridge.sv  core-clock register bus and port status
// ============================================================================

module sam_cfg_bridge (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   port_enable,
  input  logic         hash_toggle,
  input  logic [3:0]   hash_row,
  input  logic [22:0]  hash_data,
  input  logic         clear_toggle,
  input  logic [2:0]   clear_port,
  output logic [7:0]   idle_status,
  output logic [127:0] error_count,

  output logic [7:0]   cfg_enable,
  output logic         cfg_hash_write,
  output logic [3:0]   cfg_hash_row,
  output logic [22:0]  cfg_hash_data,
  input  logic [7:0]   stat_idle,
  input  logic [7:0]   stat_parity_error
);

  logic hash_seen;
  logic clear_seen;
  logic clear_strobe;

  // Broadcast bus
  // Enables and hash writes take the same two core edges from the register
  // file, so a hash write always lands in every partition before an enable
  // written after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_seen <= 1'b0;
      cfg_enable <= '0;
      cfg_hash_write <= 1'b0;
      cfg_hash_row <= '0;
      cfg_hash_data <= '0;
      idle_status <= '0;
    end else begin
      hash_seen <= hash_toggle;
      cfg_enable <= port_enable;
      cfg_hash_write <= hash_toggle ^ hash_seen;
      cfg_hash_row <= hash_row;
      cfg_hash_data <= hash_data;
      idle_status <= stat_idle;
    end
  end

  // Parity error counters
  // Counted on core_clk because the error strobe lasts one core cycle,
  // which a cfg_clk register could miss.
  assign clear_strobe = clear_toggle ^ clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
    end else begin
      clear_seen <= clear_toggle;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n) begin
        error_count[16*i +: 16] <= '0;
      end else if (clear_strobe && clear_port == i[2:0]) begin
        error_count[16*i +: 16] <= {15'd0, stat_parity_error[i]};
      end else if (stat_parity_error[i] && error_count[16*i +: 16] != 16'hFFFF) begin
        error_count[16*i +: 16] <= error_count[16*i +: 16] + 16'd1;
      end
    end
  end

endmodule
