==============================================================
Clean run: R11 and T19 from a fresh clone, with route repair
==============================================================

One ``make signoff`` built both levels from a fresh clone of ``6682617``
into an empty build folder and judged them, with eight threads for the
partition, fourteen for the top and four sign-off jobs:

.. code-block:: text

   git clone <checkout> run && cd run && ln -s <empty folder> build
   make signoff THREADS=8 THREADS_sam_port=8 THREADS_sam_top=14 SIGNOFF_JOBS=4

Its partition is R11 and its top T19. The run was stopped during the
top's sign-off, and ``make signoff`` was started again an hour later in
the same clone and folder, after a fast-forward to ``fcd5f4a``, whose changes since ``6682617`` are records
and the pending list only; every build stage was kept by its content
hash (section 2). Both levels were then judged in the run and from the
project's root, where the locked limits are compared, with ``--record``
and with ``--release``:

.. code-block:: text

   sam_port, in the run             SIGNOFF PASS, 27 passed
   sam_port, --record / --release   SIGNOFF PASS, 27 / 28 passed
   sam_top, --record                SIGNOFF OPEN, 27 passed; open: routing,
                                    slack
   sam_top, --release               SIGNOFF FAIL, 28 passed; failed: routing,
                                    slack (the open rows)
   sam_top, in the run              SIGNOFF FAIL, 25 passed; failed: levels,
                                    record; open: routing, slack

The top's run inside ``make signoff`` failed its level check and its
record only because it started before the partition's own run had
written its report (section 5.1); ``420e7f2`` orders the two.

1 Changes since T18
===================

1.1 Route repair after the ECO
------------------------------

T18's ECO route stood at 2 violations from its 13th pass to its 30th,
both at the write-data pins of queue 12's macro: a short on M6 between
``g_queue[12].u_merge.n114`` and ``n119``, and a spacing violation on M4
between ``n115`` and the macro's pin. The router had kept every
neighbouring wire in place for seventeen passes.

A stage of its own now follows the ECO at both levels
(``flow/stages/5_eco_fix.tcl``, ``5_fix.odb``). It reads the violations
that the ECO route left in ``5_eco_drc.rpt``, destroys the wires of every
net named in them and of every net with a pin within 2 um of one, routes
those nets again (global route for the nets without wires, then the
detailed route with the route stage's bound of passes), and writes its
database ahead of extraction, as the ECO route does. With no violation
left it copies the database. The ECO recipe now deletes an old report
before it runs and leaves an empty one where its route had nothing to
lay, so the stage never reads a report of an earlier run. The finish
stage reads ``5_fix.odb``.

1.2 Thread counts by level
--------------------------

``THREADS_sam_port`` and ``THREADS_sam_top`` set each level's thread
count and fall back to ``THREADS``. A stage repeats exactly at a fixed
thread count, so a run names the count of each level. R10 was built with
eight threads; this run built the partition with eight again, so that R11
repeats R10, and the top with fourteen, the most the machine gives one
job, because the top's route and ECO route take most of a run's time
(T18: 7,594 and 5,223 s at ten threads).

1.3 The route repair tried on T18
---------------------------------

Before the run reached it, the stage ran on a copy of T18's ECO database
at ten threads, outside make. It destroyed the wires of 58 nets in the
two windows and routed them again in 2,715 s (peak 24.4 GB). The detailed
route went from 540 violations after its first pass, where the whole die
is checked again, to 12 after its fourth and 1 after its twelfth, and
stayed at 1 to its bound: a spacing violation on M4 between
``g_queue[12].u_merge.n108`` and the macro, at (267.784, 103.104) um, two
pins above the first pair. The repair moves the violation but does not
clear that corner. (The session ended with a Tcl error after it had
written its database, because the script was edited while the session
still read it; the database and its report stand.)

1.4 Why queue 12's pin edge stays open
--------------------------------------

The shapes of T18's finished database were read in a 2.2 by 2 um window
around the short (``openroad -python``, every signal wire and power strap
on M4 to M6):

- The macro's 208 pins lie on its pin edge on M4 at a 0.096 um pitch, each
  a 24 nm square, under the macro's obstruction of M1 to M4. Queue 12's
  macro is mirrored, so its pins face east into the 10 um channel that it
  shares with queue 14's pin edge.
- The merge stage's OR gates that drive queue 12's write data stand below
  the macro (y 85.3 to 100.7 um, x 267.1 to 269.9 um), so their wires
  come up the channel's west side beside the pins.
- All 18 M6 tracks between y = 100.288 and 101.376 um carry a wire across
  the pin edge at x = 267.9 um: queue 14's merge inputs (``n32`` to
  ``n72``) and ``east_cmd`` wires from the right pair point near
  x = 240 um, on their way east over queue 12's macro. Above them lie the
  core grid's VSS and VDD pair on M6 (y 101.496 to 102.168 um), one of the
  extra pairs that the grid lays over the cluster.

Over the macros M6 is the only horizontal layer that the crossbar can use
(M4 is blocked by the macros, M8 is outside the top's layers), and at
this height every track was taken, so the router had no room to bring
``n114`` and ``n119`` from M5 past each other to their pins. The two
outer pin channels have been the last open places of every route since
T14: T17's route left its last violations at x = 177.8 um (queues 0 to
3) and 267.8 um (queue 12), T18's at 267.8 um. The
causes to change are the crossbar's horizontal wires to queues 12 to 15
crossing queue 12's pin edge, and the extra M6 pairs over the pin
channels; both change the floorplan, the grid or the crossbar's
placement, and come before the route.

2 Course of the run
===================

The run started at 02:51 UTC and was stopped at 08:29, 38 minutes into
the top's sign-off; it was started again at 09:32.
Wall times are the stages' own (``logs/*.time``) or the logs' times.

=================================  =============  ======================================
stage                              wall time      note
=================================  =============  ======================================
partition, synthesis to finish     about 38 min   route 1,714 s, clean; ECO passes the
                                                  database on; route repair copies it
partition views                    about 3 min
partition sign-off, in the run     about 20 min   SIGNOFF PASS, 27 passed (beside the
                                                  top's flow)
top, synthesis to tree and hold    about 13 min
top, route                         7,436 s        30 passes, 5 violations left
top, ECO sessions                  about 3 min    identical to T18's
top, ECO route                     4,864 s        280 nets, 30 passes, 2 violations left, as T18
top, route repair                  2,243 s        58 nets, 30 passes, 1 violation left
top, finish                        169 s
top, sign-off in the run           \-             started after the finish, stopped unfinished
second start, partition checks     about 22 min   no stage rebuilt; partition sign-off
                                                  again, SIGNOFF PASS, 27 passed
top, sign-off in the run           about 69 min   DRC 4,124 s, the longest check
own checks of both levels          about 40 min   beside the top's sign-off
=================================  =============  ======================================

Fourteen threads took the top's route to 7,436 s, against 7,594 s at ten
on T18: its passes ran side by side with the partition's sign-off and
the root judgements of R11 (section 3), and the router's passes gained
little from the further threads. The route's violation count after every
pass (26,150, 4,310, 3,001, 1,312 and on to 5) and every line of the ECO
sessions' logs are those of T18, so the detailed route repeats across
thread counts here, and T19 is T18 up to the ECO's route.

At the second start every stage's inputs hashed as before, and make
rebuilt none; the partition's route repair stage, which copies its
database when nothing is left to repair, ran again in 6 s and wrote the
same content, so its finish stage was kept too. Building both levels
took about 4 h 50 min of the first start; judging them took about 1 h 15
min of the second.

3 Partition, R11
================

R11 is R10 built again: the route stage's database of the ECO
(``5_eco.odb``) is byte for byte R10's, and so are the final DEF, the
netlist and the three Liberty views. The route repair stage found no
violation and copied the database. Sign-off in the run's own folder gave
SIGNOFF PASS (27 passed), and from the project's root, with the lock
compared:

.. code-block:: text

   signoff run signoff/sam_port.toml --record    SIGNOFF PASS sam_port: 27 passed
   signoff run signoff/sam_port.toml --release   SIGNOFF PASS sam_port: 28 passed

``--record`` left ``runs/signoff.csv`` unchanged. R11's figures are R10's
(``closure_run.rst``, section 2): setup +5.5 ps at the slow corner, hold
+6.7 ps in func and +5.8 ps in shift at the fast corner, IR drop 0.343%,
mutants 26 of 30.

4 Top, T19
==========

T19's ECO route took 4,864 s and left T18's two violations at queue 12's
macro pins; its report, its violation count after every pass and its
extraction's figures are T18's (-135.3 ps of setup at the slow corner on
the ``req_ready`` outputs, the tool row, and -97.2 ps of hold on the
request inputs), and the swap session, which leaves those outputs out,
read +10.6 ps and again found nothing to swap. T19's netlist differs from T18's only in the
names of six nets of queue 0's arbiter, which synthesis numbered
differently; the route's extracted parasitics differ in those names
alone.

The route repair destroyed the wires of the same 58 nets as on T18's
copy (section 1.3) and routed them again: 540 violations after the first
pass, 12 after the fourth, 1 from the twelfth pass to the thirtieth, in
2,243 s at fourteen threads (peak 25.1 GB). Its last report is the
trial's word for word (section 1.3): one spacing violation on M4 between
``g_queue[12].u_merge.n108`` and queue 12's macro, at (267.784, 103.104)
um. The short on M6 and the first spacing violation are gone, and the
router reports no short. The finished layout's netlist and DEF are those
of T18's copy through the repair and the finish stage, apart from the
six renamed nets.

5 Sign-off of T19
=================

5.1 In the run
--------------

At the second start the partition's sign-off ran first (SIGNOFF PASS, 27
passed, 22 minutes) and the top's started 14 minutes later, once make
had found the top's stages up to date. The top's run passed 25 checks,
left slack and routing open on their pending rows, and failed two:

- ``levels``: "no run of its own has judged this GDS" for ``sam_port``;
- ``record``: ``power_mw`` 134.85 against 194.39 recorded for T18.

Both come from the order of the two runs. The top's level check and its
power read the partition's own report, which did not exist when the top's
run began, because the partition's run empties its folder first and
writes its report at its end. The power is short by 59.54 mW, eight times
the partition's 7.44 mW, and the same command with ``--only levels``,
run afterwards in the clone, passed (1 of 1). In a run that builds the
top, its flow takes hours and the partition's sign-off ends long before;
here the top's stages were kept. ``make signoff`` now starts the top's
sign-off once the partition's has ended (``420e7f2``). The run's IR drop
(1.87% on VDD, 1.89% on VSS) is low for the same reason, since the
partitions drew no power in it; the root runs below give the figures.

5.2 From the project's root
---------------------------

.. code-block:: text

   signoff run signoff/sam_top.toml -D build=<folder> -j 4 --record
   signoff run signoff/sam_top.toml -D build=<folder> -j 4 --release

The first pair of these runs stopped when the build disk filled, an hour
in, and was run again from the start; the records below are the second
pair's. With ``--record`` the top ends in SIGNOFF OPEN: 27 checks pass,
the level check and the record among them, and slack and routing fail
only under their pending rows (the two tool rows with T18's figures, and
the one M4 spacing violation). Its figures are T18's but for the route
repair's nets: setup +9.8 ps at the slow corner from ``u_port6``'s slot
valid into queue 0's macro (T18 +10.6 ps into queue 9's), hold in shift
+2.9 ps at the fast corner on ``scan_out[34]``, IR drop 1.92% on VSS
(13.5 mV at queue 12's macro) and 1.90% on VDD, power 194.39 mW, DRC
clean on the 212 of the die's 1,058 windows that the command drew (it
samples windows; another seed draws others), LVS 7 of 7, mutants 30 of 30 and control
19 of 20. ``runs/signoff.csv`` changed in two figures only: the worst
setup slack by 0.001 ps and the wire length, from 994,215 to 994,356 um.

With ``--release`` the top ends in SIGNOFF FAIL: 28 checks pass, and
slack and routing fail on the same six items, which the release bars
allow no pending row to hold (``output_setup`` at the slow and typical
corners and ``hold`` in func at three, the tool rows, and the M4 spacing
rule). DRC passed again, on the windows that this run drew.

The two root runs took 85 and 82 minutes, one after the other, beside
the first stages of the next pass (section 6).

5.3 Own checks
--------------

The project's own checks ran in the run, on R11 and T19:

=============================  ======  ==============================================
check                          result  figures
=============================  ======  ==============================================
clock report, both levels      pass    top ``core_clk`` 222.4 to 495.9 ps, skew 80.9 ps
                                       slow (54.1 ps fast); ``mem_clk`` 201.7 to
                                       299.4 ps, skew 65.6 ps; ``cfg_clk`` 455.2 to
                                       549.3 ps; partition ``core_clk`` 167.3 to
                                       263.4 ps, skew 68.4 ps
targets, both levels           pass    SLVT 7.2% (15,093 of 210,302 block-wide, 1,648
                                       of 22,913 in the partition); partition start
                                       utilization 57.5%
idle power                     pass    14.1% of full load (14.22 of 100.67 mW)
flat timing                    fail    func slow setup -57.0 ps (TNS -1,732.3 ps),
                                       ``p5_req_addr[18]``; func fast pass, hold
                                       +0.4 ps; shift slow hold -2.1 ps inside
                                       ``u_port5`` at ``u_enable.u_up_sync``'s first
                                       stage; shift fast hold -30.8 ps at
                                       ``scan_out[34]``
pin check                      pass    1,722 pins, none differs from the pin file
shift exception proof          pass    61 endpoint pins (partition), 375 (top)
scan shift simulation          pass    every chain of both final netlists
=============================  ======  ==============================================

5.4 The slew into the partitions
--------------------------------

The flat miss at ``p5_req_addr[18]`` was traced on T19 in the top's own
timing (``sta``, T19's netlist, SPEF and the partition's slow view) and
in the flat design. A BUFx6f at the top, ``place10420``, drives 46.5 fF
of wire to the pin of ``u_port5``. Its own output slew is 21.9 ps, but at
the far end the edge arrives 235.9 ps later with 713 ps of slew, and the
partition's first hold buffer takes 127.7 ps, where the view's arcs
assume the edge of a BUFx2 at the pin. The top's timing meets the path by
170.7 ps, since the view's setup arc is a scalar (16.8 ps); flat timing
misses it by 57.0 ps. No check saw the slew: the cells' limit of 320 ps
is held at the driver's output, where the slew is small, and the view
gives its input pins no limit. Over all 936 partition pins of T19, 111
see more than 320 ps at the slow corner and 564 more than 100 ps. Of
the 111, 74 are request inputs of the four partitions in the north row,
whose wires cross the band from the south edge (by signal: ``req_addr`` 72 over 320 ps,
``cfg_hash_data`` 17, ``scan_in`` 9, ``scan_mode`` 5), and 31 of the
128 ``slot_grant`` pins of the crossbar's loop lie above 100 ps, two
above 150. Flat timing of the next pass holds every pin to its Liberty
limit (section 6); run on T19, that check fails with these 111 pins, the
worst ``u_port5/hold4044/A`` at 713.3 ps.

6 Open items and next pass
==========================

After T19 the pending list holds the two tool rows (``req_ready`` and
request-input hold in func), flat timing, and the routing rules row for
the one M4 spacing violation at queue 12's pin edge. LVS passes, and the
router reports no short.

A third attempt at that corner was tried on a copy of T19's ECO database
before the next pass: the route repair laying again, besides the 58 pin
nets, the 174 signal nets whose wires pass within 3 um of the violations
(``east_cmd``, queue 14's merge inputs, column 2's ``south_cmd``), at
fourteen threads. Its detailed route stood at 2,563, 335, 181, 85 and 75
violations after its first five passes, which took from 1 to 14 minutes
each, the longest on about one thread for most of their time. It was
stopped there, after 47 minutes, to leave the memory to the sign-off of
T19 (a top's route and a top's sign-off do not fit side by side), and it
was converging more slowly than the repair of the pin nets alone (12
after four passes). It is no attempt that counts, and the script change
was not kept.

The next pass, R12 and T20, is to run from a fresh clone into an empty
folder with the same thread counts. Its changes, each from a figure
above:

- the partition's timing views give every input pin a 150 ps slew limit
  (``VIEW_MAX_TRANSITION``), so that the top's repair lays repeaters on
  the long wires into the partitions and sign-off checks their slew
  (section 5.4); the first cells inside take about 0.14 ps of delay per
  ps of slew at the slow corner, so the views' arcs stay within about
  20 ps of what the cells see;
- the partition's shift exceptions name all five synchronizer first
  stages, ``u_enable.u_up_sync`` and ``u_on_sync`` and
  ``u_fifo.u_read_sync`` among them, with the proof of
  ``scripts/check_shift_exceptions`` (flat shift hold -2.1 ps);
- the top's ECO pads the scan outputs in shift to its hold margin plus
  40 ps: flat timing, which counts from every register as the
  specification does, puts ``scan_out[34]``'s reference 33.8 ps after
  sign-off's at the fast corner (flat -30.8 ps, sign-off +2.9 ps);
- the cluster's extra M6 pairs leave out the two outer macro pin
  channels, 2 um over the macros on either side, where every route since
  T14 kept its last violations (section 1.4), the third attempt at the
  routing row; the M7 straps still cross the channels, and the IR drop
  (1.92% on T18 against 2.1%) is to be read again on T20;
- flat timing holds every pin to its Liberty slew limit.

A run of this flow started from a fresh clone of ``39dbdc5`` into an
empty folder, with ``make signoff THREADS=8 THREADS_sam_port=8
THREADS_sam_top=14 SIGNOFF_JOBS=4``, beside the root runs of section
5.2. It was started twice: the first start stopped with every other run
when the build disk filled, and its folder was emptied and the run begun
again. Its partition R12 routed clean (route 2,127 s) and reads +8.8 ps
of setup at the slow corner, +6.7 ps of hold in func and +5.2 ps in shift
at the fast corner on its extracted route; its views carry the 150 ps
limit on all 117 input pins. R12's own sign-off in the run passed every
check but the record, whose ``excepted_endpoints`` grew from 227 to 233:
the three synchronizers newly named hold six first-stage flops, and
``--record`` from the root writes the figure. The top T20's placement
found 591 slew violations to repair, against 221 on T19, and its global
route had no overflow; before its repair the crossbar read -81.2 ps into
queue 9's macro (T19: -21.6 ps into queue 5's), and after it +25.0 ps, at
the route's 25 ps margin (T19: +17.0 ps). Its detailed route stood at
25,433 violations after the first pass (T19: 26,150) when it was paused
for memory beside the release run's sign-off and then stopped, so T20
has no layout and none of its changes is judged yet.
