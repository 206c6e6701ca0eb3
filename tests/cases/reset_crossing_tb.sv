// ============================================================================
// reset_crossing_tb.sv  sam_tb with resets crossing between clock edges
// ============================================================================

`timescale 1ns/1ps

module reset_crossing_tb;

  import sam_model_pkg::*;
  import sam_scoreboard_pkg::*;

  sam_tb bench ();

  // A reset that falls this close to an edge can reach some flops of a
  // register before the edge and the others after it.
  localparam real WINDOW = 0.050;
  localparam int  NOTES  = 12;

  sam_random mix;
  real       fall_time;
  int        notes_shown = 0;

  // Side that each flop of a crossed register takes: all the old enable's
  // value, all the new one's, or a random mix
  function automatic logic [63:0] old_side();
    case (mix.below(4))
      0:       return '1;
      1:       return '0;
      default: return {mix.next(), mix.next()};
    endcase
  endfunction

  function automatic void show(string text);
    if (notes_shown < NOTES)
      $display("NOTE  %0.3f ns: crossing model: %s", $realtime, text);
    notes_shown++;
  endfunction

  // ==========================================================================
  // Split request registers
  // ==========================================================================

  logic [PORTS-1:0] split_enable;
  logic [PORTS-1:0] split_valid;
  logic [PORTS-1:0] split_reset_n;
  logic [PORTS-1:0] split_done;
  logic [PORTS-1:0] split_clock;
  logic [55:0]      split_request [PORTS];
  logic [55:0]      split_data    [PORTS];
  logic [3:0]       fifo_write    [PORTS];
  logic [3:0]       fifo_read     [PORTS];

`define SPLIT_WIRES(index) \
  assign split_enable[index]  = bench.dut.u_port``index.u_split.read_enable; \
  assign split_valid[index]   = bench.dut.u_port``index.u_split.request_valid; \
  assign split_reset_n[index] = bench.dut.u_port``index.u_split.reset_n; \
  assign split_done[index]    = bench.dut.u_port``index.u_split.request_done; \
  assign split_clock[index]   = bench.dut.u_port``index.u_split.clk; \
  assign split_request[index] = bench.dut.u_port``index.u_split.request; \
  assign split_data[index]    = bench.dut.u_port``index.u_split.read_data; \
  assign fifo_write[index]    = bench.dut.u_port``index.u_fifo.write_bin; \
  assign fifo_read[index]     = bench.dut.u_port``index.u_fifo.read_bin;

  `SPLIT_WIRES(0)
  `SPLIT_WIRES(1)
  `SPLIT_WIRES(2)
  `SPLIT_WIRES(3)
  `SPLIT_WIRES(4)
  `SPLIT_WIRES(5)
  `SPLIT_WIRES(6)
  `SPLIT_WIRES(7)

`define SPLIT_DEPOSIT(index) \
  index: begin \
    bench.dut.u_port``index.u_split.request_valid = valid; \
    bench.dut.u_port``index.u_split.request       = request; \
  end

  task automatic split_deposit(input int port, input logic valid, input logic [55:0] request);
    case (port)
      `SPLIT_DEPOSIT(0)
      `SPLIT_DEPOSIT(1)
      `SPLIT_DEPOSIT(2)
      `SPLIT_DEPOSIT(3)
      `SPLIT_DEPOSIT(4)
      `SPLIT_DEPOSIT(5)
      `SPLIT_DEPOSIT(6)
      `SPLIT_DEPOSIT(7)
      default: ;
    endcase
  endtask

  // Before and just after the reset's fall, ahead of the edge
  logic [PORTS-1:0] enable_before;
  logic [PORTS-1:0] enable_after;
  logic [PORTS-1:0] valid_after;
  logic [PORTS-1:0] reset_after;
  logic [PORTS-1:0] done_after;
  logic [55:0]      request_after [PORTS];
  logic [55:0]      data_after    [PORTS];

  // request_valid and request load under read_enable. Their reset is the
  // core reset alone, so request_valid is left to it while it is asserted.
  task automatic split_cross(input int port);
    logic        valid_old;
    logic        valid;
    logic [55:0] request_old;
    logic [55:0] request;
    logic [55:0] side;

    valid_old   = reset_after[port] && (enable_before[port] || (valid_after[port] && !done_after[port]));
    request_old = enable_before[port] ? data_after[port] : request_after[port];
    side        = 56'(old_side());
    request     = (request_old & side) | (split_request[port] & ~side);
    valid       = split_valid[port];
    bench.crossing_injections++;
    if (reset_after[port]) begin
      bench.crossing_injections++;
      if (mix.below(2) == 0)
        valid = valid_old;
    end

    show($sformatf("u_port%0d.u_split read_enable %0d before the reset and %0d after; request_valid %0d (old %0d, new %0d), %0d of %0d differing request bits old",
                   port, enable_before[port], enable_after[port], valid, valid_old, split_valid[port],
                   $countones((request_old ^ split_request[port]) & side), $countones(request_old ^ split_request[port])));
    split_deposit(port, valid, request);
  endtask

  task automatic split_capture();
    @(posedge bench.core_clk);
    if ($realtime - fall_time > WINDOW)
      return;
    #0.001;
    for (int p = 0; p < PORTS; p++)
      if (enable_before[p] != enable_after[p] && split_clock[p])
        split_cross(p);
  endtask

  // ==========================================================================
  // Channel read registers
  // ==========================================================================

  logic [CHANNELS-1:0] channel_read;
  logic [CHANNELS-1:0] channel_reset_n;
  logic [CHANNELS-1:0] macro_enable;
  logic [63:0]         macro_data [CHANNELS];
  logic [63:0]         macro_word [CHANNELS];

  logic [CHANNELS-1:0] read_before;
  logic [CHANNELS-1:0] read_after;
  logic [CHANNELS-1:0] channel_reset_after;
  logic [CHANNELS-1:0] macro_before;
  logic [CHANNELS-1:0] macro_after;
  logic [63:0]         macro_data_after [CHANNELS];
  logic [63:0]         macro_word_after [CHANNELS];
  event                channel_edge;

  // read_pending samples the read strobe, and the queue macro samples it
  // once at ren_in for its whole read register, on another path. Each takes
  // one side as a whole. read_pending is left to mem_rst_n while that is
  // asserted.
  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    assign channel_read[c]    = bench.dut.g_queue[c].u_channel.read;
    assign channel_reset_n[c] = bench.dut.g_queue[c].u_channel.rst_n;
    assign macro_enable[c]    = bench.dut.g_queue[c].u_queue.u_ram.u_macro.ren_in;
    assign macro_data[c]      = bench.dut.g_queue[c].u_queue.u_ram.u_macro.rdata_out;
    assign macro_word[c]      = bench.dut.g_queue[c].u_queue.u_ram.u_macro.storage[bench.dut.g_queue[c].u_queue.u_ram.u_macro.raddr_in];

    always @(channel_edge) begin
      logic        pending;
      logic [63:0] data;

      if (read_before[c] != read_after[c] && channel_reset_after[c]) begin
        pending = bench.dut.g_queue[c].u_channel.read_pending;
        if (mix.below(2) == 0)
          pending = read_before[c];
        bench.crossing_injections++;
        show($sformatf("ch%0d read %0d before the reset and %0d after; read_pending takes %0d",
                       c, read_before[c], read_after[c], pending));
        bench.dut.g_queue[c].u_channel.read_pending = pending;
      end

      if (macro_before[c] != macro_after[c]) begin
        data = macro_data[c];
        if (mix.below(2) == 0)
          data = macro_before[c] ? macro_word_after[c] : macro_data_after[c];
        bench.crossing_injections++;
        show($sformatf("ch%0d queue macro ren_in %0d before the reset and %0d after; read register takes the %s enable's word",
                       c, macro_before[c], macro_after[c], data === macro_data[c] ? "new" : "old"));
        bench.dut.g_queue[c].u_queue.u_ram.u_macro.rdata_out = data;
      end
    end
  end

  task automatic channel_capture();
    @(posedge bench.mem_clk);
    if ($realtime - fall_time > WINDOW)
      return;
    #0.001;
    -> channel_edge;
  endtask

  // ==========================================================================
  // Crossings
  // ==========================================================================

  // The bench triggers crossing_ahead 1 ps before it asserts the reset.
  // Enables are compared 1 ps before and 1 ps after the fall, and a register
  // whose enable changed and whose edge lies within the window takes the
  // old enable's value, the new one's, or a mix, just after that edge.
  task automatic sample_ahead(input int which);
    enable_before = split_enable;
    read_before   = channel_read;
    macro_before  = macro_enable;
    if (which < PORTS) begin
      bench.crossing_skip       = !split_enable[which];
      bench.crossing_fifo_words = int'(4'(fifo_write[which] - fifo_read[which]));
      if (!bench.crossing_skip) begin
        bench.crossing_reads++;
        bench.crossing_ports[which] = 1'b1;
      end
    end else begin
      bench.crossing_skip = channel_read == '0;
      if (!bench.crossing_skip) begin
        bench.crossing_reads    += $countones(channel_read);
        bench.crossing_channels |= channel_read;
      end
    end
  endtask

  task automatic sample_after();
    enable_after        = split_enable;
    valid_after         = split_valid;
    reset_after         = split_reset_n;
    done_after          = split_done;
    request_after       = split_request;
    data_after          = split_data;
    read_after          = channel_read;
    channel_reset_after = channel_reset_n;
    macro_after         = macro_enable;
    macro_data_after    = macro_data;
    macro_word_after    = macro_word;
  endtask

  initial begin : model
    int unsigned seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    mix = new(seed + 32'd7919);
    bench.crossing_model = 1'b1;

    forever begin
      @(bench.crossing_ahead);
      sample_ahead(bench.crossing_reset);
      if (bench.crossing_skip)
        continue;
      #0.002;
      fall_time = $realtime - 0.001;
      sample_after();
      fork
        split_capture();
        channel_capture();
      join
    end
  end

endmodule
