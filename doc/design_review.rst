============================
Todmorden-SAM design review
============================

Each finding below was shown by a failing case when the plan was reviewed
before design work, R1 to R11 on its first version and S1 and S2 on the
revised one, and the table gives its fix and the run that covers it.
Every bench run named below ran in the release run's sign-off of R9 and
T15 (runs/release_run.rst), again in the closure pass's sign-off of R9 and
T16 (runs/closure_pass.rst), in the closure run's sign-off of R10 and T17
(runs/closure_run.rst, bench passed at both levels), in T18's sign-off
(runs/closure_run2.rst, bench passed), in the clean run's sign-off of
R11 and T19 (runs/closure_run3.rst, bench passed at both levels, in the
run and from the project's root), and runs in CI.
Rows C1 to C5 come from the review of the changes made after the RTL freeze
(plan, section 10), where a change with no fault still has a row that lists
the cases worked.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Queue group 1 is idle with its enable at 0 when ``u_port2`` bypasses a
       burst into slot (2, 5) and arbiter 5 grants it. The slot clears and
       the entry is freed at the next edge, but the gate passes no edge and
       the command is lost. A partition whose write-pointer synchronizer is
       behind its gate never wakes.
     - serious
     - Synchronizer and empty compare stay ungated, FIFO reads and grants
       wait for the registered enable, and slot valids are in the group's
       idle term (plan, section 6.3). Latency stays at 10 of 13 cycles.
     - ``+test=latency``, with 256 isolated requests after idle gaps on every
       port and queue group and a lower bound that fails if a gate never
       closes. The rule that no grant is given while its group's enable is
       low is not checked by an assertion, because the bench sees only the
       ports.
   * - R2
     - Queue 5 has drained with both pointers at 37 and its gate closed.
       ``mem_rst_n`` alone resets the read pointer to 0, but the write
       pointer gets no edge and stays at 37, and 37 stale commands leave on
       channel 5.
     - serious
     - An enable is forced on while a reset that covers the logic behind its
       gate is asserted, and each reset lasts its synchronizer depth plus two
       edges of its slowest clock (plan, sections 2.4 and 6.3).
     - ``+test=reset_core``, ``+test=reset_mem``, ``+test=reset_port`` and
       ``+test=reset_all`` from idle with the gates closed, at the minimum
       length. The four-state reset simulation is not built yet.
   * - R3
     - The AXI4-Lite master's divided edge falls 941 ps after the block's.
       An input arriving 900 ps after the master's edge leaves 41 ps for the
       route, setup and 28 ps of uncertainty, and fails by about 150 ps.
     - serious
     - ``cfg_clk`` is forwarded on ``cfg_clk_out`` as a generated clock, and
       the AXI4-Lite delays count from it (interface, section 1).
     - timing of the AXI4-Lite ports in ``func``, and ``+test=registers``
       with the master on ``cfg_clk_out``
   * - R4
     - Channel 3's controller holds 8 commands and its counter is 0. If
       ``core_rst_n`` alone set the counter to 8, the returned credits would
       take it to 16 and overflow the controller. If a reset cleared an
       output register after its credit was taken, that credit would not
       return.
     - serious
     - Credit counters and output registers are on ``mem_clk`` and are reset
       only by ``mem_rst_n``, which also resets the controllers (plan,
       section 3.2).
     - ``+test=reset_core`` with credits outstanding and
       ``+test=reset_sweep``, with the channel model checking the depth
       and that each taken credit brings one command
   * - R5
     - ``u_port0`` and ``u_port3`` both read with tag 0x01A, and their first
       bursts hash to channel 6. The two commands are identical, as are a
       read and a write to one address and the bursts of one request.
     - serious
     - The command word carries port, burst index and write, with even
       parity regenerated after the hash (interface, section 3).
     - ``+test=workload`` and each other run, whose scoreboard compares
       every field with the reference model
   * - R6
     - With channel bits 0 and 1 given one mask row, address bit 7 reaches
       no field. A and A XOR 0x80 map to one location, and half of the
       channels starve.
     - moderate
     - Each hashed bit is its own address bit XOR a masked parity of the row
       and column bits, which is one-to-one for any mask (interface,
       section 4).
     - ``+test=hash_guard`` with random masks, checking that distinct
       addresses give distinct locations
   * - R7
     - One port can be granted by several queues in one cycle. A cycle-level
       model of the plan gave a port two grants in 19% of cycles and three in
       1.4%. A free list that takes back one entry per cycle strands entries
       and stops the port.
     - moderate
     - Free state is a bit vector that grants clear, with a priority encoder
       for allocation (plan, section 3.1).
     - ``+test=workload`` over 4,100 cycles and ``+test=hotspot``, in which
       the tables fill and the ports stall. Every accepted burst must leave
       exactly once, which is how conservation is seen at the ports.
   * - R8
     - Software disables port 3 and writes a hash row one ``cfg_clk`` cycle
       later. A request accepted before the disable reached the ``p_clk``
       side is still in flight when the write is checked against a sampled
       status, and it is hashed with a mix of old and new rows.
     - moderate
     - Disabled and idle is a handshake acknowledged from the ``p_clk`` side
       (interface, section 5.1).
     - ``+test=hash_guard``, writing the matrix right after a disable under
       traffic and expecting SLVERR until the port is idle
   * - R9
     - The worst loop, from the slot valid of ``u_port0`` to the arbiter of
       queue 15, back to column 0 and in to the macro, is about 580 um, with
       760 to 820 ps estimated against 868 ps. The planned replica arbiter
       beside column 0 must still wait 348 um for column 3's valid and then
       send data 205 um, and saves nothing.
     - serious
     - The replica is dropped. The loop is budgeted first on M6 and M7 with
       placed repeaters and a late queue-cluster clock, and look-ahead
       arbitration is the fallback (plan, section 5).
     - placed timing at the slow corner, reporting the loop's worst path,
       then setup at the slow corner in sign-off of T16, the closure
       pass's top (+5.7 ps; T15 missed by 37.0 ps)
   * - R10
     - The first split gave the top the small share of the 2.5% IR limit,
       although the top feeds a 24 mW queue cluster in about 120 by 56 um
       and a hardened partition's own drop is small.
     - moderate
     - 0.4% for ``sam_port`` and 2.1% for ``sam_top`` (plan, section 7).
     - ir in sign-off of R9 and T16, the closure pass's partition and top
   * - R11
     - The heights 12 + 72 + 70 + 72 gave 226 um against a width of 476 um,
       2.11:1. The macros' signal pins are on their 28 um edge, so a group of
       two facing pairs is 56 um tall and a 70 um band left only 14 um
       beside it.
     - moderate
     - The band is 82 um and the die 476 by 238 um, with the macros upright
       in facing pairs (plan, section 4).
     - the floorplan check of outline ratio, channel widths and macro
       orientation, and the outline goals in sign-off of T16
   * - S1
     - A port was reported idle while its last request was still in the
       split and hash stages, and a matrix write could land in the middle of
       the request. The acknowledgement that ready is low could also pass
       its synchronizer before the last write pointer.
     - moderate
     - The idle condition includes the request, split and hash valids, and
       the acknowledgement counts only after the final write pointer is
       visible on ``core_clk`` (plan, section 3.1).
     - ``+test=hash_guard``
   * - S2
     - Credit depth had no defined crossing into ``mem_clk`` and no time of
       effect. A change from 7 to 8 could be sampled as 15, and
       ``core_rst_n`` alone restored the default while commands were
       outstanding.
     - serious
     - The ``mem_clk`` side keeps its own copy, refreshed by a handshake from
       a held shadow, so it uses only the old or the new value, within 24
       ``mem_clk`` cycles. It sends only while the outstanding count is below
       the copy (plan, section 3.2).
     - ``+test=registers``, whose second half changes the depths under
       traffic
   * - C1
     - Refill offer (plan, section 10.1). Worked cycle by cycle: every slot
       full with bursts waiting on all sixteen channels, a grant that frees
       a slot while the offer is on another channel, a take with no other
       channel waiting, a take whose list gets its next entry in the same
       cycle, and a channel stopped with its slot held full. A probe of the
       table and slots at RTL ran ten traffic patterns on 8 seeds with
       grants at 50% to 100%. Each channel kept its order, every entry was
       loaded once and no full slot was loaded. With a stopped channel in
       the pattern, both versions fill the table and stop the port, as
       specified.
       Otherwise the worst run was 0.0016 bursts per cycle slower than
       before, the mean rose from 0.891 to 0.960, and runs of five on two
       channels rose from 0.800 to 1.000 bursts per cycle.
     - none
     - None needed. The offer is still formed from registered state. A
       channel chosen after a take can be neither bypassed nor refilled in
       that cycle, so the entry offered is always the head of its list.
     - ``+test=port_rate`` at 1.0000 bursts per cycle on runs of five, runs
       of four and uniform traffic, and ``+test=hotspot``. Every run's
       scoreboard checks the order of each port's bursts on each channel.
       The gate-level port_rate run still uses netlists from before the
       change.
   * - C2
     - Port FIFO ready (plan, section 10.2). Worked cycle by cycle: a push
       in the cycle the FIFO becomes full, ``req_valid`` falling in the
       cycle that ready falls, a request held while ready is 0, and
       ``p_rst_n`` alone in mid-traffic, where ``req_ready`` still falls at
       once through its asynchronous term. In every case the select gives
       the old next value, because ``req_ready`` equals ``ready_q`` whenever
       the register leaves reset. A Yosys induction proof of the module
       before and after the change, which is not kept, proved all 164
       compared signal bits equal. It failed on a copy whose push outcome
       used the current write pointer.
     - none
     - None needed. The kept nets change only the netlist's structure.
     - ``+test=reset_port``, which also fails on a request taken inside a
       reset, ``+test=hotspot``, in which every port's FIFO fills and ready
       falls, and ``+test=port_rate``, which needs ready at 1 on every edge
       of its window. The routed timing of the change has not been run.
   * - C3
     - Queue group gate (plan, section 10.3). A simulation of one group
       with its four queues showed that a queue filled while its channel is
       stopped keeps the gate open. After the drain the gate passes its
       last edge 3 core cycles after the last read, with every queue
       accepting, and the next write follows its slot valid by 2 cycles (5
       before the change). The compare sets the write pointer against a
       synchronized read pointer that never passes it, so it can show a
       queue occupied late but never empty early, and a closed gate holds
       both pointers still. ``mem_rst_n`` alone with 10 commands queued,
       and ``mem_rst_n`` held with ``mem_clk`` stopped, hold the gate open
       through the reset as before, and it closes afterwards. In shift the
       test enable holds the gate open, and the new term reaches only the
       flag's functional input. The enable is still one registered flag
       timed as a one-cycle path.
     - none
     - None needed. A stopped channel with commands in its queue now keeps
       its group's clock running, as section 10.3 of the plan states. The
       idle power limit applies with the queues empty, where the gates
       close as before.
     - ``+test=latency``, whose eight requests to drained queues reach
       their queue write within 10 core cycles. Its lower bound failed on
       a copy in which a written queue never reads as empty (76 samples
       under the floor), and ``make bench-fails`` expects the run to fail
       on a copy with the old idle term. The path from the queue pointers
       into the flag is not in the routed layouts, so its timing is
       unchecked.
   * - C4
     - Found while working C1, and not caused by the change. A port sends
       each burst to one channel with probability one half and to two
       other channels otherwise, with every slot granted in the cycle it
       is valid. The probe measured 0.934 to 0.951 bursts per cycle on 8
       seeds (0.862 to 0.869 before the change), against one per cycle in
       the interface, section 6.2. Bursts split at random between two
       channels gave 0.980 to 0.996. Strict alternation at the same share
       gives 1.000.
     - minor
     - Open. No refill order can reach the rate, because a slot loads at
       most every second cycle (A1). A channel with half of a port's bursts
       then has no spare rate, and the table takes its random excess until
       it fills. Either that sentence of the interface takes a condition
       that keeps each channel's share below one half, or a slot reloads in
       the cycle of its grant, which A1 ruled out for timing.
     - Not covered. The heaviest channel in ``+test=port_rate`` takes 5 of
       12 bursts. The README lists the case as a known weakness.
   * - C5
     - Reset crossings (plan, section 10.4). A port reset that falls just
       before a ``core_clk`` edge while the split reads the FIFO changed
       the request register's load enable between edges, so its bits could
       take two words. A core reset just before a ``mem_clk`` edge changed
       the queue read strobe, so ``read_pending`` could take 1 while the
       macro kept its last word, and that command left twice. Worked for
       the change: a port reset, a core reset and a memory reset at the
       edge of a read, each register behind the crossing taking the old or
       the new enable. The FIFO's write pointer, reset by the same raw
       reset on ``p_clk``, reaches the read side's compare two ``core_clk``
       edges after it at the earliest, one edge after the read side's
       register has blocked reads.
     - serious
     - Each reset reaches the read sides of the port FIFOs and queues, the
       partition's gate enable and idle flag and the depth shadow's enable
       through a register on their own clock. The FIFO pushes on its
       registered ready. The register file's holding registers load from
       their held flags.
     - ``make reset-crossing`` (in CI), which fails on the RTL before the
       change (``make reset-crossing-fails``: 32 repeated and 7 unrequested
       commands, 4 false parity errors on seed 1), and the twelve bench
       runs. The depth shadow and the holding registers are not modelled by
       the run. The read side's register samples an asynchronous fall with
       one stage and about one cycle to resolve, which no run models.

Two later changes to the architecture were reviewed the same way. Their rows
are below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - A grant reaching the table's list and refill logic left 250 ps for
       nine gate levels and missed by 131 ps. With the grant feeding only
       the slot valid, a slot stays empty for one cycle after each grant, so
       one port streaming to one channel gets at most one burst every two
       cycles.
     - minor
     - None needed. A queue takes one burst a cycle from eight ports, and
       uniformly hashed traffic loses nothing (7.9993 bursts per cycle).
     - ``+test=workload`` and ``+test=hotspot``
   * - A2
     - The reserved field (bits 62 to 48) is zero in every command, yet it
       took 240 pins of each partition and 1,920 wires through the band. A
       command that left the partition without it would lose nothing, but a
       wrong reassembly at the queue would shift every field.
     - minor
     - The partition sends 49 bits a slot, and the field is put back as zero
       at the queue write and at the channel pins.
     - every run's scoreboard, which checks every field of every command,
       the reserved field included

The plan and the interface cited above are the Todmorden-SAM plan and the
Todmorden-SAM interface specification. A later change to the architecture
gets the same review before it is built.
