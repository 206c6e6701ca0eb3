==============================================================
Next pass: R12 and T20 from a fresh clone
==============================================================

The next pass (runs/closure_run3.rst, section 6) changes the flow at five
places, each from a figure of T19: the partition's timing views hold
every input pin to a 150 ps slew limit (``VIEW_MAX_TRANSITION``), the
partition's shift exceptions name all five synchronizer first stages,
the top's ECO pads the scan outputs in shift to its hold margin plus
40 ps, the cluster's extra M6 pairs leave out the two outer macro pin
channels, and flat timing holds every pin to its Liberty slew limit.

1 The run
=========

One ``make signoff`` built both levels from a fresh clone of ``39dbdc5``
into an empty build folder, with eight threads for the partition,
fourteen for the top and four sign-off jobs:

.. code-block:: text

   git clone <checkout> run && cd run && ln -s <empty folder> build
   make signoff THREADS=8 THREADS_sam_port=8 THREADS_sam_top=14 SIGNOFF_JOBS=4

It was started three times in the same clone. The first start stopped
with every other run when the build disk filled; its folder was emptied
and the run begun again. The second start built R12 and judged it, and
took T20 into its detailed route, where it was stopped at the end of a
session. The third start followed a fast-forward of the clone to
``3559f50``, whose changes since ``39dbdc5`` are records, the pending
list and the order of the two levels' sign-off runs in ``make signoff``
(``420e7f2``). Make found every partition stage and the top's stages up
to ``4_hold`` unchanged by their content hashes and began again at the
top's route, whose database the second start had never written. The
route repair of the partition (``5_fix``) ran twice for 5 s, copying
``5_eco.odb`` as it does when nothing is left to repair, and changed no
content downstream.

Stage times of the top at fourteen threads, against T19's:

=============  ============  ============
stage          T20           T19
=============  ============  ============
3_place        684 s         479 s
4_cts          347 s         138 s
5_route        7,129 s       7,436 s
               (30.9 GB)     (26.7 GB)
=============  ============  ============

2 Partition, R12
================

R12 is R11's layout: the partition's netlist, placement, tree, route and
extraction do not depend on the shift exceptions, which only its
sign-off and the top read, and its setup (+5.5 ps at the slow corner),
hold (+5.8 ps at the fast corner), clock-pin slew, IR drop (0.343%, 2.4
mV) and mutants (26 of 30, control 20 of 20) are R11's figures. Its
views carry the 150 ps limit on all 117 input pins.

Its own sign-off in the run passed every check but the record, whose
``excepted_endpoints`` grew from 227 to 233: the three synchronizers
newly named hold six first-stage flops. From the project's root:

.. code-block:: text

   signoff run signoff/sam_port.toml -D build=<folder> -j 4 --record
       SIGNOFF PASS, 27 passed (record written: excepted_endpoints 233)
   signoff run signoff/sam_port.toml -D build=<folder> -j 4 --release
       SIGNOFF PASS, 28 passed

3 Top, T20: placement to route
==============================

3.1 Placement and global route
------------------------------

The placement's first repair found 591 slew violations and inserted
1,642 buffers in 635 nets (T19: 221 violations): the views' new limit
puts most of the long request wires into the partitions over their
pins' limit, and the repair lays repeaters on them. Placement ends at
-3.7 ps of setup at the slow corner on the placement estimate, the tree
at -1.0 ps.

The global route had no overflow (14 minutes). Before its repair the
worst path read -81.2 ps into queue 9's macro, through ``u_port0``'s
slot valid and a BUFx2 of 140 ps, against T19's -21.6 ps; after repair
+25.0 ps at the route's 25 ps margin (T19: +17.0 ps), with 32 slew
violations left on the estimate.

3.2 Detailed route
------------------

The detailed route took its bound of 30 passes, from 25,433 violations
after the first pass (T19: 26,150) through 80 after the fourteenth (T19:
41) to 12 after the thirtieth (T19: 5). None of the 12 lies at queue 12's pin edge, where T14 to T19 kept
their last violations. Seven lie at queue 5's pins, on the east edge of
its macro (x 207.89 um) in the inner pin channel between queues 4 and 5
and queues 6 and 7: six end-of-line keep-out violations on M4 between
the macro's read data nets and merge-stage nets, and a short on M6
between ``east_cmd[159]`` and ``g_queue[5].u_merge.n44``, at (207.5 to
207.9, 124.7 to 125.8) um. Three lie on M7 over ``u_port2`` beside a VDD
strap at (217.1 to 217.6, 15.3 to 20.2) um, two shorts between queue
read data nets and a spacing violation to the strap, and two at
``u_port2``'s north edge, a short on M7 at (204.7, 78.6) um and a
spacing violation on M5 to the partition's outline at (207.0, 79.0) um.

On the route's own extraction the worst setup path reads -37.6 ps at the
slow corner (T19: -56.2 ps) and 42 pins are over their slew limit (T19:
17):

- 32 lie on the scan enable tree of the cluster's west columns (29 SE
  pins of queues 0, 2 and 5 and of ``ch5_cmd_data[19]``, and three
  buffers' inputs), and one is an output buffer's pin. The worst are
  behind one BUFx5 (``place11349``) that drives 35 pins over 165 um of
  wire, 97 um of it on M3: 567 ps at the pins. The route's repair met the
  limit on its own estimate before the incremental global route that
  follows it, and that route laid the net again (681 ps on the next
  estimate). T19 had 17 such pins at 355 ps, which its ECO met.
- 9 are request inputs of ``u_port1`` and ``u_port7`` over the views'
  150 ps: a BUFx24 at the die's edge drives 108 um of M3 up the channel
  east of each partition, and the pin sees 176.6 ps at worst
  (``u_port7/req_addr[5]``). The global-route estimate had met the limit
  with the route's 20% slew margin.

4 Top, T20: the ECO
===================

4.1 First ECO, at ``3559f50``
-----------------------------

The sessions read as T19's did: the fast session added 104 cells (102
hold buffers, 2 for slew), the slow session 33 buffers with 4 cells
resized and 117 threshold swaps, and the fast shift session 28 cells, 20
of them in front of the scan outputs, which the 40 ps offset now pads to
+60.4 ps at ``scan_out[34]`` on the session's estimate. The slow
session's estimate ends at +10.2 ps of setup, and 9 of the 42 slew
misses stay, the partition pins among them, since ``repair_design``'s
wire model finds a BUFx24 strong enough for 108 um.

Its route of 323 nets without wires stopped after its first pass (1,517
violations) with DRT-1231 at ``g_queue[7].u_queue.read_gray[6]``'s scan
enable pin, on a net that the ECO had not changed. The script destroyed
that net's wires and started the route again in the same session, as
earlier runs had done after such a stop. That second attempt read 2,687
violations after its first pass and 1,168 after its thirteenth (T19,
which never stopped: 11 after its twelfth), and the run was stopped there.

4.2 Second ECO, at ``368f3ea``
------------------------------

Two changes, each from the figures above, and the ECO started again from
the route's database:

- After ``repair_design``, each functional session puts a buffer
  (BUFx4f) beside every partition input pin whose slew is over 90% of
  its view's limit, 1 um outside the partition's nearest edge
  (``buffer_partition_pins``, ``flow/stages/5_eco.tcl``). The buffer
  takes the long wire's slew within its own 320 ps limit and gives the
  pin a sharp edge. A session on a copy of T20's route, at the slow
  corner, buffered 15 pins and left none of them over. In the run the fast
  session, which comes first, buffered 16 (``u_port1``, ``u_port3``,
  ``u_port5`` and ``u_port7``), and the slow session found none left; the
  shift sessions then saw no slew miss, where the first ECO's saw 6 and 9.
- After a DRT-1231 stop the ECO route destroys every wire that the
  stopped attempt laid, and those of the stopping pin's net, writes the
  database and ends with status 3, and make starts it again in a new
  session (``ECO_ROUTE_ATTEMPT``, at most five). The first attempt
  stopped on the same pin after its first pass (2,102 violations) and had
  laid no wire in the database, so the router's own state, not the
  database, carried the first attempt into the second in 4.1. The second
  attempt, in its own session, read 2,120, 310, 200, 101, 86, 79 and 79
  violations after its first seven passes (T19: 755, 130, 144, 60, 49, 49
  and 21), 27 after its twelfth, 9 after its eighteenth and 2 from its
  twenty-eighth to its thirtieth (T19: 2 from its fifteenth), in 7,067 s
  for the session (peak 32.2 GB; T19 4,864 s).

The two violations left lie on M6 over queue 0's macro, by its east pin
edge: a short between ``net11019`` and ``net15167`` at (172.6 to 176.6,
99.6) um, and a spacing violation between ``net7936`` and a VDD strap at
(172.3 to 174.2, 96.8) um. On the route's extraction the slow corner
reads +10.6 ps of setup after 5 threshold swaps on the routed wires, the
``req_ready`` outputs aside (-147.5 ps, the tool row; T19 -135.3 ps), and
3 partition pins are over the views' 150 ps: ``u_port1/req_addr[32]``
at 164.4 ps, ``u_port3/req_addr[37]`` at 153.2 ps and
``u_port5/req_addr[34]`` at 151.3 ps. The ECO's own slew repair
(``repair_design``) had split each of their nets with a BUFx2 repeater
(``wire15165``, ``wire15166``, ``wire15168``), which now drives 104, 107
and 105 um of wire to the pin, mostly on M3 and M5, where a BUFx24 had
driven the whole net before. The pin step that follows in the same
session judged the new nets by wire-load models, since they had no
wires yet, and passed them. Nothing after the route mends slew, so these
would stand at sign-off.

The partition's ECO ran again, since both scripts are its inputs too,
and wrote the same database, so that nothing after it was rebuilt.

4.3 Route repair
----------------

The route repair (``5_fix``, ``flow/stages/5_eco_fix.tcl``) destroyed
the wires of 29 nets in two windows of +-2 um around the two violations
and routed them again: 232, 63, 57, 9 and 9 violations after its first
five passes and none after its sixth (1,222 s for the stage at fourteen
threads, 26.5 GB). The finish stage took
118 s. On the finish stage's extraction the slow corner reads -41.5 ps
of setup into queue 1's write data (``wdata_in[37]``), where the ECO's
swaps had left +11.2 ps at the same pin: the net ``net11019``, from
``u_port6``'s slot valid through ``place11019`` (BUFx10) to queue 1's
arbiter, was one of the 29, and its new route added 52.8 ps to the
path. Nothing after the route repair mends setup.

5 T20: sign-off and the project's own checks
============================================

The run ended at ``d546d9f`` (a fast-forward of the clone from
``368f3ea``, records only). Its partition R12 passed its own sign-off in
the run again (SIGNOFF PASS, 27 passed). The top's sign-off in the run:

.. code-block:: text

   SIGNOFF FAIL sam_top (not signed off): 24 passed;
       failed: routing, ir, slack, electrical, record

=========================  ===============================================
check                      T20 (sign-off in the run, 1.6d)
=========================  ===============================================
routing                    no router violation; the pending row for the
                           M4 spacing at queue 12's pins fails as stale
                           ("nothing fails under the pending row")
drc, lvs                   pass (drc 3 of 3, lvs 7 of 7)
ir                         VDD 2.2257% (15.6 mV at queue 2's macro),
                           VSS 2.2534% (15.8 mV at queue 12's macro),
                           against 2.1% (T19: 1.90% and 1.92%)
slack, setup func SS       -41.5 ps into queue 1's write data (33 of
                           7,600 endpoints), section 4.3
slack, hold shift FF       -2.5 ps at the write pointers' synchronizer
                           first stages, and -0.9 ps at queue 5's write
                           enable (8 of 7,450 endpoints)
slack, tool rows           ``req_ready`` -147.6 ps (SS), -19.0 ps (TT);
                           request-input hold -84.6 ps (SS), -80.9 ps
                           (TT), -86.0 ps (FF)
electrical                 3 partition pins over the views' 150 ps, in
                           func and shift: ``u_port1/req_addr[32]``
                           164.4 ps, ``u_port3/req_addr[37]`` 153.2 ps
                           and ``u_port5/req_addr[34]`` (151.3 ps on
                           the ECO route's extraction)
record                     ``cell_area_um2`` 3,681.3 against T19's 3,529.6
clocks, power, mutants     pass
=========================  ===============================================

The slack and electrical misses are the two that section 4.2 and 4.3
foresaw. Of the hold misses in shift, one is queue 5's write enable
(``wen_in``) from ``g_group[1].u_group.grant_enable``, a functional path
that the shift sessions leave alone, whose estimate in the fast shift
session had read -6.0 ps. The others lie on a crossing that the shift
exceptions had not named: in shift every clock is ``scan_clk``, and
``mem_clk``'s tree reached ``g_queue[5].u_queue.u_write_gray_sync``'s
first stages at 517.3 ps at the fast corner, 52.4 ps after ``core_clk``'s
group branch reached the pointer registers that launch into them (T19
met it). The IR miss comes from the third attempt at the routing row:
with both straps of the extra M6 pairs left out of the two outer pin
channels, the worst macros are queue 2 (VDD) and queue 12 (VSS), each
beside a gap, whose nearest bump of that net lies across it.

The project's own checks in the run:

=====================  ==================================================
script                 T20
=====================  ==================================================
clock report           pass at both levels in func and shift; top
                       ``core_clk`` 234.0 to 500.3 ps, skew 83.7 ps;
                       ``mem_clk`` skew 65.9 ps (limit 80)
check-targets          pass; SLVT 7.1% (15,080 of 210,956 cells)
idle power             pass, 14.0% (14.10 of 100.93 mW)
flat timing            fails: func slow setup -39.4 ps (the path of
                       section 4.3); func fast hold -1.8 ps at
                       ``g_queue[15]``'s write data from
                       ``u_port3/slot_cmd[781]``, where sign-off reads
                       +12.9 ps at the same pin; shift fast hold -3.3 ps
                       at the write pointers' synchronizers; no pin over
                       its Liberty slew limit in any mode (T19: 111)
check-pins             pass
shift exceptions       pass at both levels
scan shift             pass
=====================  ==================================================

Flat timing no longer fails on the request wires into the partitions
(T19: -57.0 ps): the views' 150 ps limit had the top's repair lay
repeaters there. Its hold miss at queue 15's write data comes from the
partition's side of the path: flat timing launches ``slot_cmd[781]``
from its register 117.4 ps after the partition's clock pin and reaches
the partition's pin 164.1 ps after it, and sign-off, which times the
partition by its Liberty view, reads 14.7 ps more slack at the same
macro pin. The view has one clock-to-output arc per pin: for
``slot_cmd[781]`` it reads 217.2 ps at 11.5 fF at the fast corner, where
the partition's own session, with the view's constraints and no
derates, gives 205.8 ps on the latest path and 196.7 ps on the earliest
at 11.1 fF; over all 805 outputs clocked by ``core_clk`` the arcs lie
18.9 ps (median) above the earliest path at the fast corner and 35.1 ps
at the slow one (``scripts/view_arcs.tcl``, new). The top times hold through that arc (derated by 0.95 to
197.3 ps at T20's 2.7 fF), and flat timing through the partition's
registers and wires (181.4 ps from the same pin). Setting the
partition's derates to 1.0 before ``write_timing_model`` leaves the
view unchanged. A view with an earliest arc, or a hold margin at the top
for paths that a partition launches, would close the difference; neither
is in the flow yet.

6 The next runs
===============

6.1 T21, stopped
----------------

Two changes from T20's figures, in a clone at ``adc4270`` with T20's
stages up to the route copied (their inputs unchanged by content), and
the ECO started again:

- The ECO's pin step runs before ``repair_design`` and with its 20%
  slew margin (``394ed77``), so that no repeater of the repair drives a
  partition pin unjudged. A session trial on T20's route buffered 35
  pins (29 in the fast session, 6 in the slow one), the three of
  section 4.2 among them, and left no repeater of the ECO at a partition
  pin. The run's sessions read as the trial.
- The route repair keeps the wires of every net under 60 ps of setup
  slack on the ECO route's extraction, unless every signal net of a
  violation is that critical (``adc4270``). On T20's ECO route it would
  have kept 26 of the 29 nets, ``net11019`` and 25 merge-stage nets
  into queue 0's write data among them, and laid 8 again: 2 nets named
  in the violations and 6 of queue 0's read data nets. It also extracts
  and times the repaired wires for its log.

Its ECO route stopped with DRT-1231 after its first attempt, as T20's,
and its second attempt had run 12 minutes when the run was stopped to
give the machine to T22, which carries both changes; its figures stand
nowhere else.

6.2 T22, started
----------------

T20's sign-off gives two more changes, both in ``f0d883d``:

- The outer pin channels leave out one strap of each extra M6 pair
  instead of both: the VSS strap in the west channel, beside queue 2,
  and the VDD strap in the east one, beside queue 12, so that each
  macro keeps its worse net's strap across the gap.
  ``scripts/ir_grid_estimate.tcl`` (new) draws a grid script again on a
  placed top and solves the static drop with OpenROAD's solver, fed over
  the bump pins, with 7.0 mW in each queue macro. On T20's placement:

  ============================  ========  ========
  extra M6 straps in the gaps   VDD       VSS
  ============================  ========  ========
  both left out (T20)           2.29%     2.33%
  both kept (T19)               1.93%     1.99%
  kept beside no pin row only   2.24%     2.28%
  kept between pin rows only    2.24%     2.25%
  both out, gap only over the   2.23%     2.29%
  channel (no 2 um margin)
  every other pair kept         2.03%     2.13%
  one strap out per channel     2.06%     1.99%
  ============================  ========  ========

  The estimate reads 0.03 to 0.08 points above sign-off on T19's and
  T20's grids (sign-off: 1.90% and 1.92%; 2.23% and 2.25%). The change
  gives the router back half of the tracks that T20 gave it at those
  pin edges, so the routing row's question opens again.
- The shift exceptions name the write pointers' synchronizer first
  stages (``g_queue*.u_queue.u_write_gray_sync.stage1*/D``);
  ``scripts/check_shift_exceptions`` proves on T20's netlist that all
  112 capture their scan input with ``scan_en`` at 1.

The grid and the constraints are inputs of every stage of the top, so
T22 builds the top again from synthesis, in a fresh clone of
``f0d883d`` whose build folder holds only R12's partition stages and the
activity run, copied from T20's folder; make keeps them by their content
hashes. It runs ``make finish-sam_top`` with fourteen threads for the
top, and ``make signoff`` in the same clone and folder then judges both
levels.

T22 so far, against T20 (fourteen threads, on a machine that T20's
sign-off shared for the first half hour):

==============================  ==================  ==================
step                            T22                 T20
==============================  ==================  ==================
placement, slow setup           -3.0 ps (306 s)     -3.7 ps (684 s)
tree, slow setup                -1.5 ps (121 s)     -1.0 ps (347 s)
global route                    no overflow;        no overflow;
                                -40.9 ps before     -81.2 ps before
                                repair, +25.1 ps    repair, +25.0 ps
                                after               after
detailed route, violations      27,428, 3,891,      25,433, 3,648,
after passes 1, 2, 3, 14, 30    2,841, 242, 12      2,399, 80, 12
detailed route, time and peak   7,018 s, 25.5 GB    7,129 s, 30.9 GB
==============================  ==================  ==================

On T22's own placement the grid estimate reads 2.06% on VDD and 1.97% on
VSS (``scripts/ir_grid_estimate.tcl``; 2.06% and 1.99% on T20's).

The route's 12 violations lie on M7 and V6 at x 209.4 to 213.2 um,
y 57.5 to 78.3 um, by ``u_port2``'s north edge, where five of T20's lay;
none lies at a pin edge of the queue cluster, so half of T20's tracks
have so far been enough there. The ECO's sessions read as T20's: the fast
session put buffers before 27 partition pins and added 138 cells, the
slow one 10 pin buffers and 33 cells with 9 resized and 136 threshold
swaps, ending at +10.4 ps of setup on its estimate. The fast shift
session's estimate ended at -10.1 ps of hold at queue 1's write enable
(``wen_in``) from ``g_group[0].u_group.grant_enable`` (T20: -6.0 ps at
the same kind of path, -0.9 ps in its sign-off; T19: -1.6 ps). The ECO
was stopped 12 minutes into its route, and since ``3e57c00`` the shift
sessions pad a queue macro's write enable that misses hold in front of
the pin, as they pad scan data pins: in func every write enable had at
least 336 ps of setup slack on T20. Started again from the route's
database, the fast shift session put 8 buffers in front of 4 write
enables and ended at +9.9 ps of hold on its estimate; every other
session read as before, and the ECO's route began again.

The ECO's route met no DRT-1231 stop this time: 3,211 violations after
its first pass, 31 after its fourteenth and 10 after its thirtieth
(5,286 s). On its extraction the slow corner reads +10.2 ps of setup
after 19 threshold swaps, the ``req_ready`` tool row aside, and three
pins are over their slew limit: ``u_port3/req_addr[30]`` at 197.7 ps
against the view's 150 ps, and the inputs of ``_13818_`` and
``place10624`` at 329.5 ps against the kit's 320 ps. The pin's net
(``net11762``, from the BUFx24 ``place11762`` 111 um south of it) had
16.3 fF of wire on the route's extraction and passed both sessions' pin
steps; the ECO's detailed route laid it again while it repaired its
neighbours (it was not among the 11 nets whose wires the ECO destroyed),
and it came back with 24.7 fF. No step after the ECO's route mends
slew, so these three would stand at sign-off. A pin step on the routed
and extracted database, whose buffers the route repair then routes, is
the change that this points to; it is not in the flow yet.

7 State
=======

T20 is judged (section 5) and is not the project's best top: T19 keeps
that place, with fewer open items. T22 had finished its route and its
ECO (``5_eco.odb``) and was in its route repair when this record was
written: the repair kept the wires of 24 nets under 60 ps of setup
slack, laid 39 nets in the ten windows again, and read 566, 224, 126, 76
and 68 violations after its first five passes (T20: 232, 63, 57, 9 and
9, then none);
the run goes on in its clone and folder with ``make signoff THREADS=8
THREADS_sam_port=8 THREADS_sam_top=14 SIGNOFF_JOBS=4``, which keeps
every stage whose inputs are unchanged and judges both levels. The open
points:

- slack: T20's setup miss and its cause (section 4.3), mended in the
  route repair; T22 judges it;
- electrical: T20's three partition pins, mended in the ECO's pin step;
  T22's ECO route left one partition pin at 197.7 ps and two kit pins at
  329.5 ps on a net that it laid again unasked;
- hold in shift: T20's synchronizer first stages, now in the shift
  exceptions, and its queue macro write enable, now padded in the shift
  sessions (T22's estimate +9.9 ps after the pads);
- IR: the third routing attempt's grid cost 0.33 points; T22's grid is
  estimated under the share;
- routing: T20 ends with no router violation, the routing row's third
  attempt met; T22's grid gives back half of the tracks, and its route
  left no violation at the cluster's pin edges;
- flat timing: T20's setup miss is section 4.3's path; its hold misses
  are the write pointers' synchronizers in shift and 1.8 ps at queue
  15's write data, where the partition's view, whose one arc carries a
  later path than the partition's earliest, reads 14.7 ps more slack.

T22's route repair, its sign-off and the run after it, T23, are recorded
in ``closure_run5.rst``.
