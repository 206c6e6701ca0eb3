==============================================================
T22 judged, and T23: the views' hold and the last violations
==============================================================

T22 is the top with T20's fixes (``runs/closure_run4.rst``, section 6.2),
built in its own clone from synthesis on R12's partition stages. This
record takes it from its route repair to its sign-off and the project's
own checks, reads what stays open, and starts T23 from T22's route with
the changes that those figures point to. Every figure below names its run;
sign-off is ``signoff`` 1.6d, run by ``make signoff`` in the run's clone.

1 T22: the route repair with a slew step
========================================

T22's ECO route left three pins over their slew limit on its own
extraction (``u_port3/req_addr[30]`` at 197.7 ps against the partition
view's 150 ps, and two inputs on ``net14797`` at 329.5 ps against the
kit's 320 ps), because its detailed route laid ``net11762`` again while
clearing its neighbours (section 6.2 of the previous record). Since
``eefb1c1`` the route repair starts with a slew step on the ECO route's
extraction: a partition input pin over the view's limit less 10% gets a
buffer one micron outside the partition's nearest edge, as the ECO's pin
step places them, and ``repair_design`` with a 5% slew margin mends what
else is over its limit; every net whose pins or cells changed loses its
wires and is routed with the repair's windows. A dry session on T22's ECO
database (``FIX_SELECT_ONLY=1``) named the same three pins, and a trial of
the step alone put one BUFx4f before ``u_port3/req_addr[30]`` and one
repeater on ``net14797``, and found no pin over its limit afterwards on
placement estimates.

The repair ran at ``eefb1c1`` with fourteen threads, its inputs otherwise
T22's:

==================================  ====================================
step                                T22's route repair
==================================  ====================================
slew step                           2 cells added, 4 nets to route again
windows                             24 nets under 60 ps kept their
                                    wires, 39 laid again in 10 windows
violations after each pass          662, 208, 88, 60, 60, 13, 13, 10,
                                    10, 10, 10, 9, 9, 7, 7, 7, 7, 6, 6,
                                    5, 5, 4, 4, 4, 4, 4, 4, 3, 3, 2
time and peak memory                5,168 s, 28.0 GB
on its own extraction, slow corner  setup +9.8 ps, no pin over its
                                    slew limit
==================================  ====================================

The two violations it left are a metal spacing on M6 between
``net10625`` and a VDD strap at (175.5, 99.5) um, and a cut spacing on
V5 on ``net10737`` at (284.4, 110.9) um; neither lies at the cluster's
pin edges.

2 T22: sign-off and the project's own checks
============================================

The partition R12 passed its sign-off in the run again (SIGNOFF PASS,
27 passed). The top's sign-off in the run:

.. code-block:: text

   SIGNOFF FAIL sam_top (not signed off): 24 passed;
       failed: routing, slack, electrical, record; open: ir

Slack and electrical fail only on pending rows that nothing fails under
any more; read item by item:

=========================  ===============================================
check                      T22 (sign-off in the run, 1.6d)
=========================  ===============================================
slack, setup func SS       met: +9.8 ps from ``u_port0`` into queue 9's
                           macro, the ``req_ready`` tool row aside; the
                           pending row for T20's -41.5 ps fails as stale
slack, hold func FF        met: +11.8 ps outside the request inputs
slack, hold shift FF       met: +11.8 ps; the pending row for T20's
                           -2.5 ps fails as stale
slack, tool rows           ``req_ready`` -134.0 ps (SS), -3.6 ps (TT);
                           request-input hold -79.7 ps (SS, 314
                           endpoints), -78.6 ps (TT, 359), -83.3 ps (FF,
                           412)
electrical                 no pin over its limit; the pending row for
                           T20's three pins fails as stale
ir                         VDD 2.2313% (15.6 mV at
                           ``clkbuf_4_1_0_g_group[0].u_group.gated_clk``,
                           179.5, 114.75 um) against 2.1%, open under its
                           pending row; VSS passes
routing                    the two router violations of section 1
drc, lvs                   pass (drc on 212 of the die's 1,058 windows)
record                     ``cell_area_um2`` 3,665.4 against T19's
                           recorded 3,529.6 (within 70.6), and 1,227
                           excepted endpoints against 1,115 (within 2%):
                           the 112 write pointers' synchronizer first
                           stages that the shift exceptions name since
                           ``f0d883d``
clocks, lvs, grid, power,  pass
macros, parasitics,
corners, exceptions, sdc,
constrained, mutants
=========================  ===============================================

T22 thus meets every slack and slew item that T20 missed, and three
pending rows (``setup/func/SS``, ``hold/shift/FF``, ``electrical:slew``)
come out of the list. Its VDD drop is T20's (2.2257%): the second strap
of the west channel, kept since ``f0d883d``, took VSS under its share
(T20: 2.2534%) and left VDD where it was. VDD's worst nodes are no longer
at a macro beside a gap: they are two BUFx12f clock buffers of queue group
0's gated clock at x 179.5 um, in the west pin channel, and the cells at
queue 9's write clock buffer at (240.7, 145.5) um. On a map of the worst
node in each 20 um square, T22 reads up to 16 mV in the cluster's band
where T19 read 11 to 13 mV (sign-off's voltage files of both runs).

Flat timing across both levels (``make flat-timing`` in the run):

=========  ===================  ==================  =======
mode       setup (slow)         hold (fast)         result
=========  ===================  ==================  =======
func       -5.5 ps              -4.8 ps             fail
shift      +340.5 ps            -4.8 ps             fail
=========  ===================  ==================  =======

The clock report, check-targets, idle power, check-pins, the shift
exception proof and the scan shift simulation pass in the run.

2.1 Flat hold at the queue macros' write data
---------------------------------------------

Flat timing on T22's ECO route (its netlist written from ``5_eco.odb``
and read with ``5_eco.spef``, func and shift at the fast corner) missed
hold by 5.5 ps at ten write data pins of queue 3's macro, each from a
slot command of ``u_port5`` or ``u_port3`` (``slot_cmd[148]``, 178, 172,
160, 164, 170, 175, 174, 147, 173); every other path had at least
6.7 ps. The path runs from the partition's register through its output
buffer, the column's AND-OR gate and two OR gates of the pair and merge
stages to the macro, 110.9 ps after the register's clock pin, and the
macro's write clock takes the later branch of queue group 0 (seven
BUFx2 before its gate, 335.9 ps against the launch's 268.5 ps) with a
50 ps hold time. Sign-off reads these pins met, because it times the
partition through its view: the view's one clock-to-output arc per
output lies 5.5 to 20.9 ps (median 18.9 ps) above the partition's
earliest path at the fast corner, over R12's 805 core_clk outputs, and
10.5 ps (median) above its latest (``scripts/view_arcs.tcl``). The
finished T22 reads -4.8 ps at the same pins.

The same slot commands had at least 404.3 ps of setup slack at the slow
corner on T22's ECO route (6,272 outputs), so delay on their own nets
costs the crossbar nothing, where a buffer in front of the macro's pin
would lie on the loop's grant path too.

2.2 Flat setup on the request inputs
------------------------------------

Flat timing's setup miss at the slow corner lies on the request inputs:
-5.5 ps from ``p3_req_valid`` into ``u_port3``'s FIFO entry gates
(``u_fifo.g_entry[3].u_gate.u_icg``, setup check at the gate's enable),
-3.9 ps from ``p1_req_addr[10]`` into its FIFO words, and -2.9 ps on the
loop from ``u_port3/slot_valid[13]`` into queue 13's macro. Flat timing
counts a request input's 420 ps from the mean clock arrival at the port
registers inside the partition (274.6 ps at ``u_port3``'s FIFO words);
sign-off counts it from the ``p_clk`` pin, since its mean arrival at the
top leaves the partitions' registers out (the tool rows' reason), and so
gives these inputs about 110 ps more than the specification does. The
flow's repairs time them as sign-off does, so nothing repairs them to
the specification's budget: ``p3_req_valid`` runs through a BUFx2 port
buffer into 17.2 fF (118.5 ps of slew) and two more repeaters, 228.6 ps
from the port to the partition's input buffer. The request wires need
the flow's own repairs to count from the port registers, as flat timing
does: an input delay larger by the partitions' mean register insertion
on ``p<i>_req_*`` in the flow's sessions, as ``hold_skip_inputs`` already
adjusts the same inputs' hold. The constraints are inputs of every stage
of the top, so the change waits for the next top built from synthesis.

3 T23: the views' hold and a second round of the route repair
=============================================================

T23 starts from T22's route with two changes:

- ``41ac3a6``: the ECO's fast sessions derate the partitions' arcs early
  by 0.85, 0.95 x (217 - 20.9) / 217 = 0.859 rounded down, so that the
  hold repair's 12 ps margin holds against the partition's earliest path;
  the constraints, and so sign-off, keep 0.95. Before ``repair_timing``,
  each slot command output that then misses the margin gets BUFx2 pads on
  its own net, one at a time, until it meets it. A trial of the fast
  session on T22's route (its extraction of ``5_route.odb``) put 571 pads
  after 462 of the 6,272 slot command outputs, and ``repair_timing``
  added its own buffers as before; without the pads it had added 505
  more buffers, at the macros' pins.
- ``f703d5e``: the route repair takes a second round when its first
  leaves violations: the nets in windows twice as wide (+-4 um) around
  what is left are laid again, with 10 passes, keeping every net under
  60 ps of setup slack; each round's database is written before the next
  starts, and a round that stops leaves the last one in place. A session
  on T22's repaired database, with the router replaced by a stub, ran
  every step of both rounds: the first destroyed 3 nets around T22's two
  violations (24 kept), the second 153 (103 kept).

T23 runs in a fresh clone of ``41ac3a6`` (fast-forwarded to ``f703d5e``
during its ECO route, before the route repair, whose input that change
is), its build folder holding R12, the activity run and T22's top
stages up to the route, copied with their dates; make keeps them by
their content hashes and builds the ECO, the route repair, the finish
stage and sign-off (``make signoff THREADS=8 THREADS_sam_port=8
THREADS_sam_top=14 SIGNOFF_JOBS=4``).

Its first ECO route was ended by the kernel for want of memory, twice,
while T22's sign-off shared the machine (after 494 s at 21.1 GB, and
after 193 s at 15.6 GB); make started the ECO again, and T22's
processes were given the higher OOM score from then on. Its ECO
sessions, as they ran:

==========================  ============================================
session                     T23
==========================  ============================================
fast                        27 partition pin buffers, 571 pads after
                            462 slot commands, 707 cells in all, 1,305
                            nets to route; hold +12.0 ps on its
                            estimate, derated
slow                        8 pin buffers, 31 cells added, 8 resized,
                            133 threshold swaps; setup +10.3 ps on its
                            estimate
shift fast                  2 scan data pads, 8 pads at 4 write enables;
                            hold +1.0 ps on its estimate, derated
                            (T22: +9.9 ps without the derate)
shift slow                  nothing to repair
==========================  ============================================

The shift fast session's +1.0 ps lies under its margin on the derated
view; the session repairs only the scan ports' nets and pads, so the
path that reads it was left as it was. The fast session's pads serve
shift too, where the write data paths run on the same clock branches.

T23 was stopped in its ECO route after its sixth pass (4,573, 322, 278,
50, 46 and 46 violations), to give the machine to T24, which carries
T23's changes and those of section 5; its figures stand nowhere else.

4 The VDD drop over the cluster
===============================

T22's two worst VDD nodes are tree buffers. The eight level-four buffers
of queue group 0's gated clock (BUFx12f, ``clkbuf_4_0_0`` to
``clkbuf_4_7_0``) stood within 2 by 3 um at x 179.0 to 180.7 um, y 114.2
to 117.2 um, in the west pin channel of the queue cluster, where only the
core grid's M5 pairs (5.4 um pitch) reach the rails; sign-off gives each
14 to 17 uW, some 125 uW in all. The grid there is T19's: the M5, M6 and
M7 straps within 6 um of the node are the same shapes on both layouts.
T19's buffers of the same branch stood at x 162.2 to 167.4 um, and its
drop in that 20 um square was 11 mV. The second node, at queue 9's write
clock buffer (240.7, 145.5) um, lies beside four BUFx16f of queue group
2's clock within 5 um.

Since ``ef683b4`` the top's tree stage moves each tree buffer sideways
to the nearest M5 strap pair, at most 5.5 um, as the partition's does,
and sets buffers that then stand closer than 2.7 um along one pair apart
about their mean. A tree-stage trial on T22's placement (four threads)
moved 253 buffers by 1.12 um on average and set 142 apart: group 0's
sixteen level-four buffers now stand 2.7 um apart on the pair at
x 179.0 um, from y 105.8 to 143.1 um. Its slow setup after the tree read
-0.2 ps (T22's tree stage -1.5 ps, with fourteen threads), and the clock
skews of its tree report matched T22's within 4 ps.

With the timer's default activity the project's grid estimate gave the
tree buffers far less power than sign-off does (8.4 mV at group 0's
buffers on T22's finished database, where sign-off read 15.6 mV), and
put its worst node on a queue macro; on the trial's tree it read 7.0 mV
at those buffers against 9.0 mV on T22's, and the same worst figure
(2.46%). Since this record's commit the estimate gives every tree buffer
16 uW (``CLOCK_BUFFER_UW``), about what sign-off gave T22's. On the two
tree databases, with T22's grid:

=====================  ================================  ===============
tree                   VDD, worst node                   VSS
=====================  ================================  ===============
T22's                  3.15% (22.0 mV) at                2.57%
                       ``clkbuf_4_1_0`` of group 0,
                       179.5, 114.75 um, as sign-off
trial, buffers spread  2.48% (17.4 mV) at queue 10's     2.36%
                       macro
=====================  ================================  ===============

The estimate reads high against sign-off (2.46% with default activity on
T22's finished top, where sign-off read 2.23%), but with the tree's
power it finds sign-off's worst node, and spreading the buffers takes
that node away: the worst becomes queue 10's macro, which sign-off read
at 14.1 mV on T22 (2.02%).

5 T24: the next top from synthesis
==================================

T24 builds the top again from synthesis in a fresh clone of ``ef683b4``,
on R12's partition stages and the activity run copied from T23's folder,
with ``make finish-sam_top THREADS=8 THREADS_sam_port=8
THREADS_sam_top=14`` and then ``make signoff``. Against T22 it carries:

- the flow's constraints file (``4cfa325``), which counts the request
  inputs' setup budget from the port registers (section 2.2);
- the tree buffers beside the straps and apart (``ef683b4``, section 4);
- the ECO's derate of the partitions' arcs and the slot command pads
  (``41ac3a6``), and the route repair's second round (``f703d5e``),
  section 3;
- the route repair's slew step (``eefb1c1``), section 1.

T24 so far, against T22 (fourteen threads for the top, on a machine
that T24 had to itself from its tree stage on):

==============================  ==================  ==================
step                            T24                 T22
==============================  ==================  ==================
placement, slow setup           -11.0 ps (397 s)    -3.0 ps (306 s)
tree, slow setup                -15.3 ps (117 s)    -1.5 ps (121 s)
tree buffers                    254 moved to their  \-
                                strap pairs (1.20
                                um on average), 137
                                set apart
global route                    no overflow;        no overflow;
                                -29.6 ps before     -40.9 ps before
                                repair, +4.2 ps     repair, +25.1 ps
                                after               after
detailed route, violations      24,919, 3,395,      27,428, 3,891,
after passes 1, 2, 3, 13, 30    2,137, 99, 7        2,841, 242 (14th),
                                                    12
detailed route, time and peak   4,868 s, 27.3 GB    7,018 s, 25.5 GB
route's extraction, slow setup  -53.9 ps            -45.6 ps
==============================  ==================  ==================

Placement and the tree missed at queue 3's write data (the loop) and at
the channel credit counters (``g_queue[15].u_channel.outstanding``), and
the repair at global route took the worst from -29.6 ps to +4.2 ps,
3 endpoints left under its margin at ``g_queue[14]``'s credit counter.
The request inputs, now budgeted from the port registers, read +44.4 ps
(``u_port3/req_valid``) to +85.2 ps before that repair: placement's
repair had already strengthened their wires. The route's seven
violations are end-of-line keep-outs on M4 at queue 7's read data pins
(x 217.9 um, y 124.6 to 126.0 um); the route's extraction reads -53.9 ps
at queue 9's write data, which the ECO's slow session is there to mend
(T22: -45.6 ps, and +10.4 ps after its swaps).

Two readings of T24's route, before its ECO: flat timing at the slow
corner in func (its netlist written from ``5_route.odb`` and read with
``5_route.spef``) puts every request input at +19.7 ps or more (worst
``p1_req_addr[21]`` into ``u_port1``'s FIFO words), where T22's
finished top read -5.5 ps; its worst setup, -61.5 ps, and its 26 pins
over their slew limit are the loop into queue 9's write data and the
wires that the ECO repairs. The grid estimate on the same database, the
tree buffers at 16 uW, reads 2.47% on VDD (2.35% on VSS), worst at
queue 10's macro (17.3 mV), with the worst tree buffer, group 2's
``clkbuf_3_0_0``, at 16.5 mV, where T22's tree read 22.0 mV at group 0's
(section 4).

T24's ECO sessions, at ``ef683b4``:

==========================  ============================================
session                     T24
==========================  ============================================
fast                        34 partition pin buffers, 1,112 pads after
                            725 slot commands, 1,297 cells in all,
                            2,206 nets to route; hold +12.0 ps on its
                            derated estimate
slow                        6 pin buffers, 31 cells added, 7 resized,
                            120 threshold swaps; setup -53.5 ps before,
                            +10.1 ps after on its estimate
shift fast                  5 scan data pads, 1 write enable pad; hold
                            -6.3 ps on its derated estimate, at queue
                            7's write data
shift slow                  nothing to repair
==========================  ============================================

The fast shift session left queue 7's and queue 5's write data under
the margin on the derated view (-6.3 to -1.8 ps): in shift every clock
is ``scan_clk``, and the write data meet the slot commands on other
branches than in func, where the func session's pads met the margin.
Since ``700e003`` the fast shift session pads the slot commands too; a
trial of that session on T24's ECO database put 310 pads after 291 slot
commands and left +4.0 ps, at ``g_queue[6].u_arbiter.after_last[5]``.
T24's ECO had started its route at ``ef683b4`` before that change; its
route read 5,025, 487, 390, 78, 50 and 50 violations after its first
six passes.

6 State
=======

T22 is judged and is not the project's best top: T19 keeps that place,
with fewer open items (two tool rows and one routing violation, against
T22's two tool rows, two routing violations and VDD's IR drop). T24 has
its route (``5_route.odb``, 4,868 s) and was in its ECO route when this
record was written. Its clone is to be fast-forwarded to ``700e003``,
which changes the ECO's shift session, so that its ECO runs again with
it; ``make signoff THREADS=8 THREADS_sam_port=8 THREADS_sam_top=14
SIGNOFF_JOBS=4`` in the clone then keeps every stage up to the route by
its content hash and builds the ECO, the route repair, the finish stage
and sign-off (about 1.5, 1.5 and 1.3 hours on T22's figures). Open,
besides the two tool rows:

- routing: T22's two violations; the route repair's second round is
  unjudged;
- IR: VDD 2.2313% on T22 against 2.1%, at tree buffers set close
  together in the west pin channel; T24 spreads them;
- flat timing: hold at the queue macros' write data (the ECO's derate
  and pads, in func and now in shift) and setup on the request inputs
  (the flow's constraints file), both unjudged;
- record: T22's cell area and excepted endpoints differ from T19's
  record; a top that passes is recorded again from the project's root.
