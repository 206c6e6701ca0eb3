==================
Todmorden-SAM plan
==================

Todmorden-SAM is the request decoder and stack address mapper of an HBM4 base
die. It takes memory requests from eight host ports, splits them into aligned
64-byte bursts, maps each burst onto one of sixteen channels through a
programmable XOR hash and queues the commands for the channel controllers.
It is built in ASAP7 for 1.0625 GHz at the slow corner (SS, 0.63 V, 100 C).
This document gives its structure, clocking and floorplan. What is seen at
the ports and registers is specified in the Todmorden-SAM interface
specification and is not repeated here.

1 Design
========

1.1 Levels
----------

The block has the two levels below. The partition is placed eight times with
no parameter override, and the copies differ only in the signals at their
pins.

============  ==============================  =============  ========  ========
level         instances                       planned cells  layers    IR share
============  ==============================  =============  ========  ========
``sam_port``  ``u_port0`` to ``u_port7``      24,000 each    M1 to M5  0.4%
``sam_top``   one                             16,000 own     M1 to M7  2.1%
============  ==============================  =============  ========  ========

The block holds 8 × 24,000 + 16,000 = 208,000 placed cells, of which 40,000
are unique, and sixteen queue macros.

1.2 Table depth
---------------

The depth of the outstanding-request table, ``ORT_DEPTH``, is the sizing
parameter. An entry holds its command's fields, its channel and its place in
that channel's age order, about 55 flops. With its write enables and its share
of the read multiplexer it comes to about 200 cells. The planned 64 entries
then take about 12,800 cells, half of the partition. One entry more or less
moves the block by 8 × 200 = 1,600 cells, and the allowed range of 32 to 96
entries spans about 157,000 to 259,000 placed cells. After the first
synthesis ``ORT_DEPTH`` is set to the value that brings the block nearest
208,000 cells. Depth sets how many bursts a port keeps in flight, not its rate.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

The clocks and their targets are listed below. Insertion and skew are
measured from the block's clock pin to each flip-flop's clock pin, as the
specification states them. The queue macros' write clock pins are reported
beside them, with their offset from the flip-flops' mean arrival, but take
no part in the skew.

========================  =======  =========================  =========  ======
clock                     period   drives                     insertion  skew
========================  =======  =========================  =========  ======
``core_clk``              941 ps   partition pipelines,       590 ps     100 ps
                                   crossbar, queue writes
``cfg_clk``               1882 ps  AXI4-Lite slave, register  700 ps
                                   file
``p_clk0`` to ``p_clk7``  941 ps   write side of each port    590 ps     100 ps
                                   FIFO
``mem_clk``               1000 ps  queue reads, credit        350 ps     80 ps
                                   counters, channel outputs
``scan_clk``              10 ns    scan flops in shift mode
========================  =======  =========================  =========  ======

``core_clk`` and ``mem_clk`` enter at the middle of the south edge.
``cfg_clk`` is ``core_clk`` divided by two in ``sam_top`` and is forwarded on
``cfg_clk_out``. ``core_clk`` and ``cfg_clk`` are synchronous and are timed
both ways. The host clocks and ``mem_clk`` are asynchronous to all others.
Each crossing is a Gray-coded pointer or a handshake through a two-stage
synchronizer (``sam_sync``), and a data bus is held stable around its
handshake. Setup and hold uncertainty are 28 ps and 8 ps on every clock in
both modes.

2.2 Modes
---------

There are two modes, ``func`` and ``shift``. In ``shift`` the SDC holds
``scan_mode`` and ``scan_en`` at 1 by case analysis, and ``scan_mode``
selects ``scan_clk`` through a clock mux (``sam_clock_mux``) at each clock
root. All eleven muxes are on the top: ``core_clk`` and ``mem_clk`` beside
their pins, ``cfg_clk`` behind the divider, and each ``p_clk<i>`` before it
enters its partition, which has no scan clock pin.

2.3 Port budgets
----------------

The external delays are listed below with the time in picoseconds that they
leave inside the block after the setup uncertainty, and the longest route of
each interface. They count from the mean
clock arrival at the port registers, except on the AXI4-Lite ports, which
count from ``cfg_clk_out`` at its pin.

====================  ===============  ======  =====================  =======
interface             clock            delay   left in the block      route
====================  ===============  ======  =====================  =======
host request, ready   ``p_clk<i>``     420 ps  941 − 420 − 28 = 493   250 um
channel command       ``mem_clk``      400 ps  1000 − 400 − 28 = 572  320 um
channel credit        ``mem_clk``      450 ps  1000 − 450 − 28 = 522  320 um
AXI4-Lite, both ways  ``cfg_clk_out``  900 ps  1882 − 900 − 28 = 954  40 um
====================  ===============  ======  =====================  =======

At about 0.7 ps/um for a repeated route at the slow corner, the longest
route of each interface uses less than half of its time. The registers on
each interface's port paths are kept on one branch of their clock tree, so
their arrivals stay close to the mean that the budgets count from.

2.4 Resets
----------

Each clock domain has an active-low reset, asserted asynchronously and
released through a two-stage reset synchronizer (``sam_reset_sync``) in each
domain that it covers. ``core_rst_n`` covers ``core_clk`` and ``cfg_clk``,
``mem_rst_n`` covers ``mem_clk``, and ``p_rst_n0`` to ``p_rst_n7`` cover the
write sides of the port FIFOs. A port FIFO or queue is reset by the reset of
either of its domains, and those resets are also synchronized into the other
end's clock. All other registers use synchronous resets, because the ASAP7
scan flop has no reset. A synchronizer's output falls between clock edges,
so a register that the reset does not clear must never sample logic that it
drives. The read sides of the port FIFOs and of the queues, the partition's
clock gate enable and idle flag, and the depth shadow's load enable therefore
take the reset through one more register on their own clock. The effect of each reset alone and its minimum length
are given in section 7 of the interface specification.

A reset must last for its synchronizer depth plus two edges of the slowest
clock that it covers. That is four ``cfg_clk`` cycles (eight ``core_clk``
cycles) for ``core_rst_n``, four ``mem_clk`` cycles for ``mem_rst_n`` and four
``p_clk`` cycles for ``p_rst_n<i>``. The minimum lengths in the interface
specification are twice these.

Because the divider is held in reset by ``core_rst_n``, ``cfg_clk`` has no
edges while that reset is asserted. The ``cfg_clk`` registers take their
synchronous reset in the two edges after the release, while their reset
synchronizer still holds it. The AXI4-Lite ready and valid outputs are
therefore forced to 0 by the synchronizer's output, which asserts at once.

3 Data path
===========

3.1 Port partition
------------------

Each partition serves one host port in the stages below. All of them run on
``core_clk`` behind the partition's regional gate, except the FIFO's write
side. The command word and the hash are defined in sections 3 and 4 of the
interface specification.

=========  =============================================================
stage      implementation
=========  =============================================================
port FIFO  8 entries of 56 bits, written on ``p_clk`` with a clock gate
           per entry and read on ``core_clk``, 4-bit Gray pointers
request    parity check, a bad request consumed and reported on
           ``stat_parity_error``
split      one burst per cycle, the next request taken in the cycle of
           the last burst
hash       eleven AND-XOR trees of 23 inputs on a registered copy of the
           matrix
table      ``ORT_DEPTH`` entries, a free bit vector that grants clear,
           allocation by priority encoder, age order per channel
skid       16 slots of valid and command at the band edge, one per
           channel, loaded by bypass or refilled from the table
=========  =============================================================

A slot is loaded by bypass only when nothing older waits in the table for its
channel. This keeps the bursts of one port to one channel in order. Each
burst holds a table entry until its command is written into a queue. One port
can be granted by up to sixteen queues in one cycle. Each grant clears its slot
at the next edge and frees its entry one edge later, from a registered copy of
the grant. Free state is therefore a bit vector and not a list. The grant
arrives late in the cycle, so it reaches only the slot valid registers, and a
slot is reloaded only when it is empty at the start of a cycle. A slot then
stays empty for one cycle after each grant, which limits one port to one burst
every two cycles on one channel and costs nothing under uniformly hashed
traffic.

The reserved field of the command word is zero and does not cross the
partition boundary. A slot leaves the partition as 49 bits, and the top puts
the field back at the queue write.

The partition's ``stat_idle`` is raised when the port is disabled, its
``p_clk`` side has acknowledged that ready is held low, the FIFO is empty, the
request, split and hash registers hold no valid, and the table and slots are
empty. The ``p_clk`` side gives its acknowledgement two ``p_clk`` edges after
the last edge at which ready could be 1. The final write pointer crosses on a
synchronizer of its own, and without this delay it could resolve after the
acknowledgement and a request accepted just before ready fell could be
missed.

3.2 Top
-------

The crossbar has one eight-way round-robin arbiter per queue. An arbiter
considers slot q of a partition when its valid is set, the queue is not full
and the queue group's registered clock enable is set. Its one-hot grant
selects the command through an AND-OR tree and writes it into the queue macro
in the same cycle. A queue therefore takes at most one command per cycle. The
first level of the tree sits beside each column and combines its two
partitions. The second combines columns 0 with 1 and 2 with 3 at x = 122 and
354 um, and the last sits at the macro's pin edge.

Each queue is a ``sam_queue_ram`` wrapper around one ``fakeregfile_64x64``,
written on its group's gated ``core_clk`` and read on ``mem_clk``, with 7-bit
Gray pointers crossing each way. The read side reads when the queue holds a
command and the channel has a credit, and registers the command onto
``ch<c>_cmd_*``. The credit counters and output registers are on ``mem_clk``
and are reset only by ``mem_rst_n``. A credit once taken then always brings a
command to the pins.

The ``mem_clk`` side keeps its own copy of the sixteen credit depths and
sends on a channel only while the outstanding count is below the copy. A
shadow of the registers on ``core_clk`` is loaded between handshakes and held
while a toggle handshake crosses to ``mem_clk``, where the copy is loaded from
it in one cycle. The copy therefore holds only an old or a new value. The
shadow has no reset, because a ``core_rst_n`` that changed it in the middle of
a handshake could hand ``mem_clk`` a mix of two values. A round takes at most
three ``mem_clk`` cycles for the request, one to load and three ``core_clk``
cycles for the acknowledgement, about 7 ns. A write that just misses a round
is in use within about 14 ns, against the 24 ``mem_clk`` cycles of section 5.4
of the interface specification.

The register file sits at the west end of the band, beside the AXI4-Lite pins
and the divider. It reaches the partitions' ``cfg_*`` and ``stat_*`` pins over
a broadcast register bus on ``core_clk``.

3.3 Latency
-----------

Without contention, and with both gates closed beforehand, a request's first
burst is written into its queue after the core cycles below. The total of 10
leaves three cycles under the bound of 13.

=======================================================  ===========
step                                                     core cycles
=======================================================  ===========
FIFO write, two synchronizer stages, up to one of phase  3
partition wake-up, FIFO read held for its enable         1
FIFO read                                                1
parity check and split                                   1
hash                                                     1
table and skid bypass                                    1
queue group wake-up, grant held for its enable           1
arbitration and queue write                              1
total                                                    10
=======================================================  ===========

3.4 Throughput
--------------

Each port emits at most one burst per cycle. Under uniformly hashed traffic
each queue receives 8 / 16 = 0.5 bursts per core cycle, which is
0.5 × 1.0625 = 0.53 bursts per ns against a drain of one command per ns. The
queues therefore stay short, and the table absorbs the cycles in which two
ports meet at one arbiter. A credit depth of 8 with credits back within eight
``mem_clk`` cycles keeps the drain at one per ns, and the block sustains eight
bursts per cycle.

4 Floorplan
===========

4.1 Partition
-------------

The first estimate takes 0.18 um\ :sup:`2` per placed cell, scan flops
included. A partition of 24,000 cells then holds 4,320 um\ :sup:`2` of cells
and needs 4,320 / 0.58 = 7,450 um\ :sup:`2` at the starting utilization of
58%. It is planned at 104 by 72 um (7,488 um\ :sup:`2`, 57.7%). Trial
synthesis replaces these figures (section 9).

Inside, the port FIFO sits by the east edge and the table fills the middle.
The skid slots line the band edge in channel order, slot 0 at the west end.
Mirroring about the x axis keeps this order in the north row.

4.2 Die
-------

The die is divided into the regions below.

=============  ================  ==============================================
region         size              content
=============  ================  ==============================================
partitions     8 of 104 × 72 um  two rows of four columns, 12 um channels
                                 between columns
central band   476 × 82 um       crossbar, arbiters, queue cluster, register
                                 file, clock gates and divider
side channels  12 um, west and   port and channel buses of the outer columns
               east
south strip    476 × 12 um       pin escape and port input buffers
=============  ================  ==============================================

The heights add up to 12 + 72 + 82 + 72 = 238 um and the widths to
12 + 4 × 104 + 3 × 12 + 12 = 476 um. The die is 476 by 238 um
(113,288 um\ :sup:`2`), 2:1 with the long edge south. The band's height is set
by the queue cluster (4.4), not by area. The top's 16,000 cells take about
2,900 um\ :sup:`2`, under 10% of the band outside the cluster. The channels
and the south strip hold only repeaters and port buffers.

The partitions are placed as follows, with origins at their lower left
corners.

======  =========  ============================  ============================
column  x          south row, R0, y = 12 um      north row, MX, y = 166 um
======  =========  ============================  ============================
0       12 um      ``u_port0``                   ``u_port1``
1       128 um     ``u_port2``                   ``u_port3``
2       244 um     ``u_port4``                   ``u_port5``
3       360 um     ``u_port6``                   ``u_port7``
======  =========  ============================  ============================

4.3 Pins
--------

The partition's pins are on three edges, listed below. Pins on the 104 um
edges use the vertical layers M3 (36 nm pitch) and M5 (48 nm), and pins on
the 72 um edges the horizontal M4 (48 nm).

=================  ==============================================  ======
edge               pins                                            count
=================  ==============================================  ======
band edge, M3, M5  ``slot_cmd`` 784, ``slot_valid`` 16,            854
                   ``slot_grant`` 16, ``cfg_*`` 29, ``stat_*`` 2,
                   ``core_clk``, ``core_rst_n``, ``port_id`` 3,
                   ``scan_mode``, ``scan_en``
east edge, M4      ``req_*`` 58, ``p_clk``, ``p_rst_n``             60
west edge, M4      ``scan_in`` 4, ``scan_out`` 4                    8
=================  ==============================================  ======

On the band edge a pin on every third track of M3 and M5 gives
104 / 0.108 + 104 / 0.144 = 962 + 722 = 1,684 sites. The 854 pins use 51%
of them and leave two free tracks between neighbours. Each slot's 51 pins
(command, valid and grant) take 4.8 um in channel order. The 38 control,
clock and scan enable pins take 4 um at the middle, with ``core_clk`` at the
centre. The host port pins sit at the middle of the east edge, where 72 um of
M4 has 1,500 tracks, and the scan chain pins at the middle of the west edge.
Both rows then see them at the same height.

The die's pins are on the south and west edges, listed below. South pins are
on M5 and west pins on M4.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - group
     - pins
     - count
   * - south, host port i
     - ``p<i>_req_*`` 58, ``p_clk<i>``, ``p_rst_n<i>``
     - 60
   * - south, channel c
     - ``ch<c>_cmd_valid``, ``ch<c>_cmd_data`` 64, ``ch<c>_credit``
     - 66
   * - south, group i
     - port i and channels 2i and 2i+1, centred at x = (i + 0.5) × 59.5 um
     - 192
   * - south, clocks
     - ``core_clk`` and ``mem_clk`` at x = 238 um
     - 2
   * - west, configuration
     - AXI4-Lite 106 (65 in, 41 out), ``cfg_clk_out``, ``core_rst_n``,
       ``mem_rst_n``
     - 109
   * - west, test
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in`` 36,
       ``scan_out`` 36
     - 75

The south edge carries the groups in the fixed order port 0, channels 0 and 1,
port 1, channels 2 and 3, and so on to port 7, channels 14 and 15, which is
8 × 192 + 2 = 1,538 pins. Column k lies behind groups 2k and 2k+1. A group
spreads over the middle 56 um of its 59.5 um, where every fourth M5 track
gives 291 sites for its 192 pins. The two clock pins sit in the gap between
groups 3 and 4, in the centre channel. The west edge carries its 184 pins
(106 in, 78 out) at band height, from y = 84 to 166 um, where every fourth M4
track gives 427 sites. The north and east edges carry no pins.

Port 2k feeds the south partition of column k through the south strip and
the channel east of it, and port 2k+1 rises to the north partition through
the same channel. The command buses of channels 4k and 4k+1 come down the
channel west of column k and those of 4k+2 and 4k+3 the channel east of it.

4.4 Queue cluster
-----------------

The sixteen ``fakeregfile_64x64`` macros are 8.36 by 28 um, with all signal
pins on the 28 um edge that faces west in R0, in M4. They stand upright in
facing pairs, the west macro in MY and the east macro in R0, across a 10 um
pin channel. A queue group is two such pairs stacked, 56 um tall and
1.64 + 8.36 + 10 + 8.36 + 1.64 = 30 um wide. The four groups sit side by side
at the band's centre, channels 4g to 4g+3 in group g from west to east, and
form a cluster of 120 by 56 um from x = 178 to 298 um and y = 97 to 153 um.
This leaves 82 − 56 = 26 um of the band's height, 13 um above and 13 um
below, for the buses that pass the cluster.

Each pin channel holds its group's four arbiters at the band's centreline,
the last level of the tree, the write pointers, the read-side logic and the
output registers. That is about 1,200 cells, 40% of the channel. The macros
keep a 1 um placement halo on their three edges without pins.

4.5 Routing
-----------

The crossbar carries at most 784 data bits each way across any vertical
cut of the band. The worst cut, at the cluster's west edge, carries about
1,220 wires: 784 data bits, 128 valids and grants, the register bus and the
command buses of channels 0 to 3. The band offers 1,281 M6 tracks and the two
13 um strips 541 M4 tracks, and M6 over the partitions adds 2,250. The cut
therefore uses under half of what remains after the top's grid.

A channel between columns carries at most 384 vertical wires (two host ports
and four command buses) against 333 + 250 + 187 = 770 tracks of M3, M5 and
M7 in 12 um, about 50%. M7 over the partitions is held in reserve. The south
strip carries at most about 250 wires across any cut, against 437 tracks of
M4 and M6 with M2 in reserve.

4.6 Floorplan targets
---------------------

The floorplan check holds the placed design and the flow's settings to the
values below.

=====================  ======================================================
item                   target
=====================  ======================================================
die outline            476 × 238 um, 2:1, long edge south
partition outline      104 × 72 um, 58% utilization at the start
channels               12 um between columns, at the sides and in the strip
partition orientation  south row R0, north row MX
macro orientation      west macro of each pair MY, east macro R0
keep-outs              1 um halo on the macros' edges without pins, no top
                       cells over partitions
pin sides              as in 4.3
routing layers         ``sam_port`` M1 to M5, ``sam_top`` M1 to M7
scan chains            as in section 8
=====================  ======================================================

5 Arbitration loop
==================

The loop from a slot's valid through an arbiter, back to the first level of
the tree and in to the macro must close in one cycle. It governs the band.
The worst case runs from slot 15 of ``u_port0`` to the arbiter of queue 15
and back to column 0, and its data then goes to macro 15. Its valid, grant
and data run on M6 and M7 with placed repeaters. The estimate below takes
repeated wire at 0.68 to 0.73 ps/um at the slow corner.

================================================  ===========  ============
segment                                           length       estimate
================================================  ===========  ============
slot register, clock to output                                 50 ps
valid to the arbiter                              210 um       143–153 ps
arbiter, qualify and round-robin pick                          160–170 ps
grant back to column 0, fanout to 64 gates        175 um       164–178 ps
AND-OR tree, three levels, and data to the macro  195 um       188–212 ps
macro write setup, 50 ps with the 10% derate                   55 ps
total                                             580 um       760–820 ps
================================================  ===========  ============

The budget is 941 ps less 28 ps of setup uncertainty and 45 ps for the 5%
late derate on a path of this length, 941 − 28 − 45 = 868 ps. That leaves 48
to 108 ps. The queue cluster's clock is planned up to 40 ps after the
partitions' leaves (section 6.1), which roughly offsets the clock derate on
the two branches below the H-tree's centre. The macro's setup comes from its
typical-only Liberty view, and these figures are estimates until placed
timing replaces them. If placed timing misses, the fallback is look-ahead
arbitration, in which the arbiter reads each slot's next-state valid.

6 Clock distribution and gating
===============================

6.1 Core clock
--------------

``core_clk`` rises from its pin up the centre channel to the band's centre at
y = 125 um. From there it spreads along the band as an H-tree, 116 um to the
branch points at x = 122 and 354 um and 58 um on to the column taps at
x = 64, 180, 296 and 412 um. Each tap feeds the ``core_clk`` pins of its two
partitions, 41 um above and below, and the gate of its queue group. Every
path from the pin to a partition pin is 125 + 116 + 58 + 41 = 340 um.

The planned insertion is split as follows.

====================================================  ===============
segment                                               insertion
====================================================  ===============
pin to column tap                                     250 ps
tap to partition pin                                  50 ps
partition pin to leaves, through the regional gate    250 ps
pin to partition leaves                               550 ps
tap to queue macros, through the group gate           300–340 ps
pin to queue macros                                   550–590 ps
====================================================  ===============

Both paths stay within 590 ps. The partitions' leaves are planned between 500
and 550 ps and the queue groups' registers with the macros between 550 and
590 ps, which keeps the flip-flops' spread at 90 ps against 100 ps. The gated branch from the outer taps to groups 0 and 3
is about 130 um, and the inner branches are padded to match it.

6.2 Other clocks
----------------

The divider sits at the west end of the band, fed from column 0's tap. Its
output reaches the register file through a small tree and leaves on
``cfg_clk_out``. The planned ``cfg_clk`` insertion is about 300 ps to the
divider, 60 ps through it and the scan mux, and 150 ps in the tree, 510 ps
against 700 ps. ``mem_clk`` rises 125 um up the centre channel to the cluster
and has a local tree over its 120 by 56 um, planned at 250 ps insertion and
60 ps skew against 350 ps and 80 ps. Each ``p_clk<i>`` runs from its pin group
to the middle of its partition's east edge, up to 250 um for a north
partition, and is planned at 200 ps on the top and 150 ps inside, 350 ps
against 590 ps.

6.3 Gates
---------

Each partition has its regional gate (``sam_clock_gate``) at its own clock
root, and each queue group has one at its column tap, twelve in all. The
enable of a gate is a registered flag on the ungated clock, clocked at leaf
level, and it reaches a gate that sits early on the trunk. It is timed as a
one-cycle path, so it has the period less the insertion below the gate and
the uncertainty. That is 941 − 250 − 28 = 663 ps for a partition and
941 − 340 − 28 = 573 ps for a queue group, whose flag sits in the cluster up
to 130 um from its gate.

The rules below keep the gates from losing a transfer.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - rule
     - reason
   * - a partition's FIFO write-pointer synchronizer, empty compare, idle
       flag and register interface stay on the ungated clock
     - a closed partition must see a new request to wake
   * - a FIFO read waits for the partition's registered enable, and a grant
       waits for its group's registered enable
     - that register is what the gate passes at the next edge
   * - a queue group's idle term includes the slot valids of its queues from
       all partitions
     - a waiting burst must open the gate
   * - a queue group's idle term includes every queue of the group whose
       write side still counts a command in it
     - the read-pointer synchronizer is on the gated clock and must follow
       the drain on ``mem_clk``
   * - an enable is forced on while a reset that covers the logic behind its
       gate is asserted
     - synchronous resets need edges
   * - a reset lasts at least its synchronizer depth plus two edges of the
       slowest clock that it covers
     - the gated logic sees a reset edge after the enable opens
   * - the gates are held open by their test enable in ``shift``
     - every chain must shift

The hand-off's clock report gives each branch's latency and skew and each
gate's enable slack against these figures.

7 Power
=======

The partition's grid has M1 and M2 rails and M5 straps, and its supply pins
are on M5. The top's grid has M6 and M7 straps over the whole die and joins
the partitions' M5 pins. It reaches the macros' M4 supply pins through M5
straps over the queue cluster, where it is densest.

The static IR limit of 2.5% per rail is divided between the levels as below,
because their drops add.

============  =====  ================
level         share  drop at 0.63 V
============  =====  ================
``sam_port``  0.4%   2.5 mV
``sam_top``   2.1%   13.2 mV
total         2.5%   15.75 mV
============  =====  ================

The top takes the larger share because it feeds the queue cluster, where each
macro is taken as 1.5 mW. The cluster then draws 24 mW, or 38 mA at 0.63 V,
in about 120 by 56 um. The macro's power rests on its typical-only model and
is an estimate. A hardened partition's drop on its own grid is small.

Idle standard-cell power, with ports idle and queues empty, must stay at or
below 15% of full load on the workload's activity. The regional gates stop
the partition pipelines and the queue write sides, and per-entry gates stop
the FIFO storage. What stays clocked is the trunk above the gates, the
ungated logic of section 6.3, the FIFOs' write pointers, the register file
and the ``mem_clk`` side of the queues.

SLVT cells may make up at most 28% of cells, about 58,000 of 208,000 or 6,700
in a partition. Synthesis maps to RVT and LVT, and SLVT enters only in timing
repair. The arbitration loop is expected to take most of it.

8 Test
======

Scan chains stay within one clock domain. The chains are listed below. Block
chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and partition i's chain j
is block chain 4i + j.

===================  ===============  ============  ============
level                partition chain  block chain   clock
===================  ===============  ============  ============
``sam_port`` i       0, 1, 2          4i to 4i + 2  ``core_clk``
``sam_port`` i       3                4i + 3        ``p_clk``
``sam_top``                           32, 33        ``core_clk``
``sam_top``                           34            ``cfg_clk``
``sam_top``                           35            ``mem_clk``
===================  ===============  ============  ============

No chain ends on a synchronizer's first stage, because that flop samples
another domain and would drive a scan output directly. The ASAP7 scan flop has
only an inverted output. A chain therefore inverts once per flop, and the shift
simulation takes each chain's parity from the netlist. The scan flop has no
reset, and only the reset synchronizers use asynchronous reset. They are kept
off the chains and hold their resets released in ``shift``. The kit's stock
flow settings mark scan flops and clock gates as unusable, and the synthesis
settings release them.

9 Measured figures
==================

The figures of trial synthesis and placement are listed below, at
``ORT_DEPTH`` 64, with the release run's layouts beside them (partition R9
and top T15). They replace the estimates above where the two differ.

=================================  ================  ==============================
figure                             plan              measured
=================================  ================  ==============================
partition outline                  104 × 72 um       99.36 × 66.96 um
partition starting utilization     58%               58.0% at the freeze, 57.5% (R9)
die                                476 × 238 um      455.76 × 227.88 um, 2:1
channels between columns           12 um             11.664 um
partition cells, placed            24,000            21,973 (R9)
top's own cells, placed            16,000            25,246 (T15)
block cells, placed                208,000           201,030 (R9, T15)
partition band-edge pins           1,094             854
arbitration loop, placed           868 ps budget     843.7 ps, +19.3 ps slack
arbitration loop, routed           868 ps budget     -37.0 ps slack in sign-off (T15)
``core_clk`` insertion, skew       590 ps, 90 ps     221.8 to 499.9 ps, 78.1 ps (T15)
IR drop, partition and top         0.4%, 2.1%        0.345% (R9), 1.93% (T15)
=================================  ================  ==============================

The outline is 32 um wider than tall, which is the condition for a 2:1 die
with 12 um channels and an 82 um band. The top's own count is above its plan
because the queue macros' constant pins take 1,549 tie cells and repair adds
about 4,900 buffers. The loop figures rest on the queue macro's typical-only
timing view with a 10% derate and are estimates. The routed loop misses its
budget by 37.0 ps on T15 after the ECO's threshold swaps (-71.9 ps before
them), where section 5 expected 48 to 108 ps of margin, because the tree's
levels are placed by the placer and not at this plan's positions. T16,
the same route through the closure pass's ECO, meets it with +5.7 ps in
sign-off, again only after 127 threshold swaps; its ``core_clk`` reads
222.3 to 499.0 ps with 76.5 ps of skew, and its IR drop 1.93%
(runs/closure_pass.rst). T17, built from a fresh clone with no hold buffers
on the request inputs, routes the loop at -53.6 ps before the ECO and
+10.0 ps in the ECO's estimate after 151 swaps; its sign-off's worst setup
path is the channel credit inputs instead (-111.8 ps), its ``core_clk``
reads 234.7 to 506.9 ps with 82.2 ps of skew, ``mem_clk`` 191.9 to
292.5 ps with 69.7 ps, and its IR drop 1.90% (runs/closure_run.rst). T18,
built again at ``594b5dc`` on the same partition, routes the loop at
-56.2 ps before the ECO and +9.0 ps in its estimate after 159 swaps, and
meets it in sign-off with +10.6 ps into queue 9's macro; its ``core_clk``
reads 222.3 to 495.9 ps with 80.9 ps of skew and its IR drop 1.92%
(runs/closure_run2.rst). T19, the clean run from a fresh clone of
``6682617`` and the layout of release 1.0, repeats T18 through the ECO and
meets the loop with +9.8 ps in sign-off (``u_port6``'s slot valid into
queue 0's macro); its ``core_clk`` reads 222.4 to 495.9 ps with 80.9 ps
of skew and its IR drop 1.92% (runs/closure_run3.rst).

The cell counts are those of the release run's placements, on the RTL
changed after the freeze (section 10) with the outline kept; the
partition's start then fell to 57.5%. Before, the placement that the third
routing attempt used gave 22,122 cells a partition and 202,241 in all.
The block's count had fallen from 207,407 when the scan chains were
ordered by clock net, which left fewer repair and hold buffers.

10 RTL freeze
=============

The RTL was frozen at commit ``8f899fc``. Every bench run together reaches
100% of the RTL's lines and branches, and CI holds the coverage of both
levels from then on. The measured outline that the frozen RTL gives, with
partitions at 58% starting utilization, channels of 11.664 um and the band,
is listed below.

==================  ===========  ===========  ============
outline             width (um)   height (um)  area (um2)
==================  ===========  ===========  ============
``sam_port``        99.36        66.96        6,653.15
``sam_top`` die     455.76       227.88       103,858.59
==================  ===========  ===========  ============

A later RTL change needs a reason from a report, a review or a failing
test, and the reason is recorded with the change.

10.1 Refill offer
-----------------

After a take, the table's refill offer moves to another waiting channel, and
it stays on its own channel only when no other channel waits. Before the
change it stayed whenever no other channel had an empty slot. The slot that
it had just loaded is still full in the next cycle, so that offer was always
refused and cost a cycle. The reason is the bench's ``port_rate`` run, which
failed at 0.795 to 0.801 bursts per core cycle when two channels each take 5
of every 12 of a port's bursts in runs of five, against the one burst per
cycle of section 6.2 of the interface specification. With the change the run
passes at 1.0000 in every pattern.

The offer is still chosen from registered state, and the grant still reaches
only the slot valid registers and their registered copy. A probe of one
partition, with slots granted at random rates from 50% to 100%, found no
traffic pattern that the change makes slower, and was not kept. The figures
at placement are listed below. Before the change, the same flow reproduced
R7's placement exactly.

========================================  ==========  ==========
placement, slow corner                    before      after
========================================  ==========  ==========
worst slack                               -0.6 ps     -1.9 ps
worst path from ``slot_grant``            +101.2 ps   +85.4 ps
worst path into the refill offer          +78.1 ps    +80.9 ps
========================================  ==========  ==========

The worst slack after the change is on the table's link registers and the
``slot_cmd`` outputs, which the change does not reach, and the worst path
from ``slot_grant`` still ends at a slot valid register.

10.2 Port FIFO ready
--------------------

The next value of the port FIFO's ready register is computed twice from
registers, once for a push and once for no push, and ``req_valid`` only
selects between the two. They are kept as nets through synthesis, so
``req_valid`` passes two gates to the register. Before the change,
``req_valid`` formed the push, chose between the two write pointers and then
went through the full compare, eight gates in the synthesized netlist. The
reason is R7's sign-off timing report, in which the routed partition misses
setup at the slow corner by 1.6 ps from ``req_valid`` to this register. The
cycle behaviour is unchanged. An equivalence check in Yosys, which is not
kept, found the module equal before and after the change, register by
register. The figures at placement, with the change of section 10.1 in both
columns, are listed below.

========================================  ==========  ==========
placement, slow corner                    before      after
========================================  ==========  ==========
worst slack                               -1.9 ps     -0.4 ps
``req_valid`` to the ready register       +5.9 ps     +104.5 ps
worst path from ``req_valid``             +5.9 ps     +15.9 ps
========================================  ==========  ==========

The worst path from ``req_valid`` now ends at the FIFO's write pointer, and
the worst slack is on the ``slot_cmd`` outputs as in R7. The route has not
been run on the changed RTL.

10.3 Queue group gate
---------------------

A queue group's idle flag now also requires that each of its four queues is
empty as its write side sees it, that is, that the synchronized read pointer
equals the write pointer. The flag stays a register on the ungated clock and
the enable keeps its one-cycle timing. Before the change a group could close
its gate with a full queue once no slot waited. The queue then drained on
``mem_clk`` while its read-pointer synchronizer, on the gated clock, held the
full state. The next request to it waited up to three cycles after the gate
opened, two for the synchronizer and one for the registered accept. The
reason is the bench's latency run, whose requests to queues that had filled
and drained behind a closed gate took 13 core cycles to their queue write,
the limit with no margin. The figures are listed below.

==============================================  ==========  ==========
latency run, without contention                 before      after
==============================================  ==========  ==========
worst first burst, all requests                 13 cycles   10 cycles
worst first burst, requests to drained queues   13 cycles   10 cycles
acceptance to channel port, latest              14.742 ns   12.407 ns
==============================================  ==========  ==========

A group's clock now runs for as long as one of its queues holds a command,
also when no slot waits. A channel that is stopped with commands in its queue
therefore keeps its group's clock running. With every port idle and every
queue empty the gates close as before, and no group clock toggles in the
workload run's idle window, before or after the change. The idle power
check, given the RTL activity of each version on the final layouts R7 and
T12, reads 13.65 mW idle in both cases, against 102.84 mW of full load before
and 103.07 mW after (13.3% and 13.2%). Those layouts do not hold the new
compare, so the figures are estimates until the block is rebuilt.

10.4 Reset crossings
--------------------

A reset synchronizer's output falls at once when its raw reset asserts, and
it drove the load enables of registers that the same reset does not clear.
A port reset changed the read enable that the partition's request register
samples, so its bits could take two different FIFO words. A core reset
changed the queue read strobe that the queue macro and the channel's
``read_pending`` sample on paths of different length, so the last command
could leave twice. The depth shadow's load enable and the register file's
holding registers had the same form. Each of them now takes the reset
through a register on its own clock, and only ``p<i>_req_ready`` and the
AXI4-Lite ready and valid outputs keep an asynchronous path from a reset.
The FIFO's push follows its registered ready, so a word pushed at the first
edge of a reset is never read. One register keeps the whole read side in
step, and it blocks reads before the write side's reset can cross the
two-stage pointer synchronizer.

The read sides now stop one edge later than before, as section 7 of the
interface specification states. The reason is the bench's reset crossing
run, which fails on the RTL before the change.
