=====================================
Release run 1.0: R9 and T15
=====================================

One ``make signoff`` built both levels from a fresh clone into an empty
build folder and judged them. Its partition is R9 and its top T15. It ran
with eight flow threads and four sign-off jobs:

.. code-block:: text

   git clone <checkout> release && cd release && ln -s <empty folder> build
   make signoff THREADS=8 SIGNOFF_JOBS=4

The clone was made at ``fc1724a`` and ran to the end without a restart.
Later commits change documents, run records and the pending list only, so
``make signoff`` at the release commit builds the same databases. Each
level was then judged again from the project's root, where the locked
limits are compared, once as a sign-off with ``--record`` and once with
``--release``.

1 Course of the run
===================

The stages and their wall times are listed below.

==============================  ==========  ==============================
stage                           wall time   note
==============================  ==========  ==============================
partition, synthesis to route   32 min      route 1,454 s, clean
partition sign-off              24 min      beside the top's flow
top, synthesis to tree          12 min      placement 347 s
top, route                      135 min     26.8 GB at its peak
top, ECO sessions               3 min       fast, slow, shift_fast, shift_slow
top, ECO route                  74 min      two attempts (DRT-1231)
top, finish                     2 min
top sign-off and own checks     about 45 min
==============================  ==========  ==============================

The ECO's first route attempt stopped after 25 minutes on a scan enable
pin without an access point, and the stage destroyed that net's wires and
ran the route again, as it is written to. The Makefile's targets check ran
before the bench's activity existed and read no idle power, and the scan
shift simulation stopped because its work folder did not exist. Both were
mended in the Makefile (``41cf52f``, ``84b9364``) and run again by hand on
the same build: the scan shift passed on both final netlists.

2 Partition, R9
===============

R9 is R8's flow with the partition's output ports padded in shift
(``runs/sam_port_route.rst``, R9). Synthesis, floorplan and placement
repeat R8's, because their inputs did not change. The route was clean after
its passes, and the ECO stage passed the routed database on unchanged.
Sign-off from the project's root gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN sam_port (not signed off): 26 passed; open: mutants

Every check passes but the mutant bar. Its five survivors are R8's and are
described in the pending list. ``signoff run --release`` on R9 gave:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
   SIGNOFF FAIL sam_port (not signed off): 27 passed; failed: mutants

An open item fails under the release bars, so the mutant bar is the one
failure.

The partition's key figures are listed below.

======================================  ===================
figure                                  R9
======================================  ===================
setup, slow corner                      +4.6 ps
hold, fast corner, func and shift       +6.2 ps and +4.7 ps
static IR drop                          0.345% (2.41 mV)
placed cells (sign-off's count)         22,913
cell area                               3,824.6 um2
wire length                             172,496 um on M2 to M5
power in the workload window            7.44 mW
mutants, all draw and control draw      25 of 30, 20 of 20
======================================  ===================

3 Top, T15
==========

T15 was placed with 25,246 cells of its own. Global routing with the
tenth of nets with the least slack on the upper layers read -103.2 ps at
the slow corner before repair and 0.0 ps after it. The detailed route
started from 24,371 violations after its first pass and kept 7 after its
bound of 30 passes, six of them at queue 12's macro pins and merge level,
where T14 had stopped too. Extracted, the route read -71.9 ps (queue 5's
write data).

The ECO's sessions then gave the figures below, each on the extracted
wires of the database it started from and before any rerouting.

.. code-block:: text

   fast        275 cells added                     hold   -> +12.0 ps
   slow        13 added, 4 resized, 137 swapped    setup  -71.9 -> +10.0 ps
   shift_fast  152 added                           hold   -99.4 -> -33.3 ps
   shift_slow  3 added                             hold   -11.5 -> -9.6 ps

Its route of the 811 changed nets, with the 10 nets of the route's last
violations laid again among them, did not converge. It left 163
violations after its 30 passes, 102 of them on M2 and clustered in the
cluster's west half and at the south edge, and it rerouted clock nets of
mem_clk, two of which end shorted to the supply rails. The ECO's global
route also runs without the resistance-aware layer assignment that the
route stage gives the critical nets. On the finished layout the flow's
own extraction read -162.0 ps at the slow corner on ``p3_req_ready``
(sign-off's count from the clock pin) and -37.0 ps on the crossbar.

Sign-off of T15 in the release run's folder gave the lines below
(the lock is compared only from the project's root).

.. code-block:: text

   PASS  electrical   13 of 14 items passed   (the pending row had nothing left under it)
   OPEN  slack        39 of 45 items passed
     fail setup/func/SS: -0.036961 ns, u_port1/slot_valid[9] to g_queue[9].u_queue.u_ram.u_macro/wdata_in[13]; 30 of 7600 endpoints miss
     fail output_setup/func/SS: -0.16201 ns, u_port3/req_ready to p3_req_ready; 8 of 880 endpoints miss
     fail output_setup/func/TT: -0.031808 ns
     fail hold/shift/SS: -0.13006 ns, scan_in[33] to g_queue[0].u_arbiter.after_last[2]$_SDFFE_PN0P_/SI
     fail hold/shift/TT: -0.11065 ns
     fail hold/shift/FF: -0.1014 ns
   OPEN  clocks       13 of 16 items passed
     fail port_skew/func/SS/mem_clk: 0.052794 ns (at most 0.05)
     fail slew/func/TT: 187.69 ps (at most 60), g_queue[5].u_queue.read_pointer[0]$_SDFFE_PN0P_/CLK
     fail slew/shift/TT: 187.69 ps (at most 60)
   PASS  ir           (1.93% on VDD, 1.92% on VSS; the pending row had nothing left under it)
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed   (29 of 30, control 19 of 20)
   PASS  drc          3 of 3 items passed   (212 of 1,058 windows drawn)
   OPEN  levels       0 of 1 items passed
   FAIL  record       17 of 21 items passed   (runs/signoff.csv holds T12's figures)
   SIGNOFF FAIL sam_top (not signed off): 23 passed; failed: ir, electrical, record; open: slack, clocks, levels

Sign-off's routing check reads no router violation on the finished
database, and its DRC deck found none in the windows it drew; the 163 are
the router's own count in the ECO's log, which no check here has settled.
Hold in func is met at every corner (+3.7 ps at the fast one).

Compared with T12, the last top judged, hold in func, slew and
capacitance and IR drop are closed, and setup at the slow corner went from
-212.4 ps on 564 endpoints to -37.0 ps on 30. T12's worst shift miss was
``scan_out[34]``'s output hold, which the ECO's pad now meets, and T15's
is a scan input.

=====================================  ==============  ==============
sign-off, sam_top                      T12             T15
=====================================  ==============  ==============
setup, slow corner                     -212.4 ps       -37.0 ps
hold, func, fast corner                -38.1 ps        met
hold in shift, worst                   -129.3 ps       -130.1 ps
pins over the slew limit, slow         69              0
core_clk skew (own report, slow)       126.6 ps        78.1 ps
mem_clk skew (own report, slow)        71.6 ps         134.5 ps
static IR drop, VDD                    2.20%           1.93%
router violations at the finish       0               163
=====================================  ==============  ==============

The causes left are the ECO's. Its route of the changed nets did not
converge and reroutes clock leaf nets, and its global route lacks the
route stage's layer assignment, so the next pass routes the ECO's nets
with the same resistance-aware settings, keeps clock nets and unchanged
neighbours out of the reroute, and pads the shift-only scan inputs in
front of the pin, which a trial on T15's database showed mending the
chain hops between clock domains (17 buffers). The request inputs need
their hold delay restructured (section 4, flat timing).

4 Own checks
============

The project's own checks on R9 and T15, from ``make signoff`` and the
two targets run again by hand, are listed below.

=============================  ======  ==================================================
check                          result  figures
=============================  ======  ==================================================
clock report, sam_port         pass    core_clk 167.7 to 263.8 ps, skew 68.2 ps (slow)
clock report, sam_top          fail    mem_clk skew 134.5 ps (slow), 111.3 ps (fast)
targets, sam_port              pass    SLVT 7.2%, start 57.5%
targets, sam_top               pass    SLVT 7.0% block-wide, idle 14.1% of full load
idle power                     pass    14.28 of 101.24 mW
flat timing, func slow         fail    setup -185.8 ps on the request inputs
flat timing, func fast         fail    hold -1.5 ps, slot command into queue 3's macro
flat timing, shift slow        fail    hold -87.2 ps
scan shift simulation          pass    every chain of both final netlists
shift exception proof          pass    both levels
pin check                      pass    1,722 pins, none differs from the pin file
placed check, top              pass    T15's placed database
=============================  ======  ==================================================

Flat timing counts the request inputs from the port registers inside the
partitions, as the specification does. There the top's hold buffers, which
meet sign-off's count from the ``p_clk`` pin, cost the inputs their setup:

.. code-block:: text

   p3_req_tag[8] (in)                 700.2
   hold15174/Y (BUFx2_ASAP7_75t_R)    872.7   slew 131.0
   hold12698/Y (BUFx2_ASAP7_75t_R)    981.6   slew  92.3
   place10308/Y (BUFx2_ASAP7_75t_L)  1062.7   slew 110.1
   hold12699/Y (BUFx2_ASAP7_75t_R)   1162.8   slew 115.9
   u_port3/u_fifo.g_entry[2].word[51]$_DFF_P_/D  1305.8
   slack (VIOLATED)                  -185.8

The same inputs keep 29.9 ps of hold at the slow corner in flat timing, so
the wire wants one strong driver from the south edge, with the hold delay
placed at the partition's pin.

``make views`` ran on the same build after the run and passed at both
levels: every view was read back in fresh sessions, the netlists' ports
equal the LEF's pins, and T15's GDS lies within its outline (455.760 x
227.880 um from the origin), so the north-edge overhang of T12 is gone.
