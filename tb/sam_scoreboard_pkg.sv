// ============================================================================
// sam_scoreboard_pkg.sv  expected commands, order and loss checks
// ============================================================================

package sam_scoreboard_pkg;

  import sam_model_pkg::*;

  typedef struct {
    logic [63:0] command;
    int          request;
    logic [33:0] burst;
    int          epoch;
    real         accepted;
    bit          may_lose;
    real         stale_after;
  } expected_t;

  typedef struct {
    int  port;
    int  bursts;
    int  seen;
    bit  port_reset;
    bit  core_or_mem_reset;
    bit  probe;
    real accepted;
  } request_record_t;

  class sam_scoreboard;

    // Model state
    hash_matrix_t    matrix;
    int              epoch;
    expected_t       expected [PORTS][CHANNELS][$];
    request_record_t requests [$];
    logic [33:0]     location_owner [bit [49:0]];
    real             departure [bit [67:0]];

    // Settings
    real core_period;
    real mem_period;
    bit  probe;

    // Counts
    int  errors;
    int  requests_accepted;
    int  bad_requests;
    int  bursts_expected;
    int  commands_checked;
    int  bursts_discarded;
    int  repeated_commands;
    int  unrequested_commands;
    real last_command_time;
    real window_start;
    real window_end;
    int  window_commands;
    int  latency_samples;
    int  latency_worst;
    real latency_sum;
    string latency_worst_at;
    real latency_ns [$];
    int  latency_port [$];
    int  latency_channel [$];

    function new(real core_period, real mem_period);
      this.core_period          = core_period;
      this.mem_period           = mem_period;
      this.matrix               = '0;
      this.epoch                = 0;
      this.probe                = 1'b0;
      this.errors               = 0;
      this.requests_accepted    = 0;
      this.bad_requests         = 0;
      this.bursts_expected      = 0;
      this.commands_checked     = 0;
      this.bursts_discarded     = 0;
      this.repeated_commands    = 0;
      this.unrequested_commands = 0;
      this.last_command_time    = 0.0;
      this.window_start         = 1.0e12;
      this.window_end           = 1.0e12;
      this.window_commands      = 0;
      this.latency_samples      = 0;
      this.latency_worst        = 0;
      this.latency_sum          = 0.0;
      this.latency_worst_at     = "";
    endfunction

    function void error(real now, string message);
      errors++;
      if (errors <= 40)
        $display("ERROR %0.3f ns: %s", now, message);
      if (errors == 40)
        $display("ERROR further errors are counted but not printed");
    endfunction

    function void set_row(int row, logic [22:0] value);
      matrix[row] = value;
      epoch++;
    endfunction

    function void clear_matrix();
      matrix = '0;
      epoch++;
    endfunction

    // ========================================================================
    // Acceptance
    // ========================================================================

    function void accept(int port, request_t request, real now);
      request_record_t record;
      expected_t       entry;
      int              channel;

      if (!request_parity_ok(request)) begin
        bad_requests++;
        return;
      end

      requests_accepted++;
      record.port              = port;
      record.bursts            = request.len + 1;
      record.seen              = 0;
      record.port_reset        = 1'b0;
      record.core_or_mem_reset = 1'b0;
      record.probe             = probe;
      record.accepted          = now;
      requests.push_back(record);

      for (int k = 0; k <= request.len; k++) begin
        entry.burst       = burst_address(request.addr, k);
        entry.command     = command_word(port, k, request.write, request.tag, entry.burst, matrix);
        entry.request     = requests.size() - 1;
        entry.epoch       = epoch;
        entry.accepted    = now;
        entry.may_lose    = 1'b0;
        entry.stale_after = 0.0;
        channel           = channel_of(entry.burst, matrix);
        expected[port][channel].push_back(entry);
        bursts_expected++;
      end
    endfunction

    // ========================================================================
    // Commands at the channel ports
    // ========================================================================

    function void score(int channel, logic [63:0] command, real launch, real now);
      int          port;
      int          match;
      int          cycles;
      expected_t   entry;
      bit [49:0]   location;

      port              = command[45:43];
      last_command_time = now;
      if (launch >= window_start && launch < window_end)
        window_commands++;

      if (command[41:38] == 4'hB) begin
        unrequested_commands++;
        error(now, $sformatf("ch%0d: command from a request with bad parity (tag %h): %s",
                             channel, command[41:30], describe(command)));
        return;
      end

      match = -1;
      foreach (expected[port][channel][j])
        if (match < 0 && expected[port][channel][j].command == command)
          match = j;

      // A command that left before on this channel is told apart from one
      // that nobody requested, such as a mix of two requests.
      if (match < 0 && departure.exists({4'(channel), command})) begin
        repeated_commands++;
        error(now, $sformatf("ch%0d: command repeated, first out at %0.3f ns: %s",
                             channel, departure[{4'(channel), command}], describe(command)));
        return;
      end

      if (match < 0) begin
        unrequested_commands++;
        if (expected[port][channel].size() == 0)
          error(now, $sformatf("ch%0d: unexpected command, none pending from port %0d: %s",
                               channel, port, describe(command)));
        else
          error(now, $sformatf("ch%0d: command from port %0d matches nothing pending; seen %s; next expected %s; differs in%s",
                               channel, port, describe(command), describe(expected[port][channel][0].command),
                               field_difference(expected[port][channel][0].command, command)));
        return;
      end

      for (int j = 0; j < match; j++) begin
        entry = expected[port][channel].pop_front();
        if (entry.may_lose)
          bursts_discarded++;
        else
          error(now, $sformatf("ch%0d port %0d: order broken or burst lost; %s came out before %s accepted at %0.3f ns",
                               channel, port, describe(command), describe(entry.command), entry.accepted));
      end
      entry = expected[port][channel].pop_front();
      commands_checked++;
      departure[{4'(channel), command}] = launch;
      requests[entry.request].seen++;

      if (entry.stale_after > 0.0 && launch > entry.stale_after)
        error(now, $sformatf("ch%0d: stale command after a reset (discarded at %0.3f ns, out at %0.3f ns): %s",
                             channel, entry.stale_after, launch, describe(command)));

      location = {16'(entry.epoch), 4'(channel), command[29:0]};
      if (location_owner.exists(location) && location_owner[location] != entry.burst)
        error(now, $sformatf("ch%0d: bursts %h and %h map to one location %h", channel,
                             location_owner[location], entry.burst, command[29:0]));
      location_owner[location] = entry.burst;

      if (requests[entry.request].probe && command[47:46] == 2'd0) begin
        cycles = int'($ceil((launch - entry.accepted - 3.0 * mem_period) / core_period - 1.0e-6));
        latency_samples++;
        latency_sum += real'(cycles);
        latency_ns.push_back(launch - entry.accepted);
        latency_port.push_back(port);
        latency_channel.push_back(channel);
        if (cycles > latency_worst || latency_samples == 1) begin
          latency_worst    = cycles;
          latency_worst_at = $sformatf("port %0d ch%0d accepted %0.3f ns", port, channel, entry.accepted);
        end
      end
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    // A port reset discards whole requests, the others may cut one short.
    function void mark_pending(int only_port, bit port_reset, real stale_after);
      for (int p = 0; p < PORTS; p++) begin
        if (only_port >= 0 && p != only_port)
          continue;
        for (int c = 0; c < CHANNELS; c++)
          foreach (expected[p][c][j]) begin
            expected[p][c][j].may_lose = 1'b1;
            if (stale_after > 0.0)
              expected[p][c][j].stale_after = stale_after;
            if (port_reset)
              requests[expected[p][c][j].request].port_reset = 1'b1;
            else
              requests[expected[p][c][j].request].core_or_mem_reset = 1'b1;
          end
      end
    endfunction

    function int required_pending();
      int count;

      count = 0;
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < CHANNELS; c++)
          foreach (expected[p][c][j])
            if (!expected[p][c][j].may_lose)
              count++;
      return count;
    endfunction

    // ========================================================================
    // End of run
    // ========================================================================

    function void check_leftovers(real now);
      expected_t entry;
      int        shown;

      shown = 0;
      for (int p = 0; p < PORTS; p++)
        for (int c = 0; c < CHANNELS; c++)
          while (expected[p][c].size() != 0) begin
            entry = expected[p][c].pop_front();
            if (entry.may_lose) begin
              bursts_discarded++;
            end else begin
              shown++;
              if (shown <= 8)
                error(now, $sformatf("port %0d ch%0d: burst accepted at %0.3f ns never came out: %s",
                                     p, c, entry.accepted, describe(entry.command)));
              else
                errors++;
            end
          end

      foreach (requests[r])
        if (requests[r].port_reset && !requests[r].core_or_mem_reset &&
            requests[r].seen != 0 && requests[r].seen != requests[r].bursts)
          error(now, $sformatf("port %0d: request accepted at %0.3f ns partly processed after a port reset (%0d of %0d bursts)",
                               requests[r].port, requests[r].accepted, requests[r].seen, requests[r].bursts));
    endfunction

  endclass

  // ==========================================================================
  // Request source
  // ==========================================================================

  class sam_random;

    longint unsigned state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function real fraction();
      return real'(next()) / 4294967296.0;
    endfunction

    // Tags 0xB00 to 0xBFF mark requests sent with bad parity.
    function logic [11:0] good_tag();
      logic [11:0] tag;

      tag = 12'(next());
      if (tag[11:8] == 4'hB)
        tag[11] = 1'b0;
      return tag;
    endfunction

    function request_t request(bit bad);
      request_t result;

      result.addr   = 40'({next(), next()});
      result.len    = 2'(next());
      result.write  = next() & 1;
      result.tag    = good_tag();
      if (bad)
        result.tag[11:8] = 4'hB;
      result.parity = request_parity_bit(result.addr, result.len, result.write, result.tag) ^ bad;
      return result;
    endfunction

    // A request whose first burst goes to the given channel.
    // Address bits 9 to 6 reach only the channel bits' own terms, so one XOR
    // there moves the first burst to any channel under any matrix.
    function request_t directed(int channel, int len, hash_matrix_t matrix);
      request_t   result;
      logic [3:0] miss;

      result           = request(1'b0);
      result.len       = 2'(len);
      miss             = channel_of(burst_address(result.addr, 0), matrix) ^ 4'(channel);
      result.addr[9:6] = result.addr[9:6] ^ miss;
      result.parity = request_parity_bit(result.addr, result.len, result.write, result.tag);
      return result;
    endfunction

    // A four-burst request whose burst address has its low bits set, so that
    // burst 1 carries through exactly that many bits (all 34 wrap to 0).
    function request_t carry(int ones);
      request_t result;

      result     = request(1'b0);
      result.len = 2'd3;
      for (int i = 0; i < 34; i++)
        if (i < ones)
          result.addr[6 + i] = 1'b1;
        else if (i == ones)
          result.addr[6 + i] = 1'b0;
      result.parity = request_parity_bit(result.addr, result.len, result.write, result.tag);
      return result;
    endfunction

  endclass

endpackage
