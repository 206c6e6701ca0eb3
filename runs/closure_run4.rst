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

5 State of the run
==================

When this record was written the second ECO had ended (section 4.2) and
the route repair (``5_fix``) had begun on its two violations. The finish
stage, the top's sign-off and the project's own scripts had not run on
T20, so no verdict of T20 stands here, and the pending list keeps T19's
figures for the top. The run goes on in its clone and folder with the
same command; make keeps every stage whose inputs are unchanged, so it
starts again at the route repair.

The figures so far give the next pass's open points:

- routing: the third attempt at the routing row moved the last
  violations away from queue 12's pin edge, but not to none: T20's route
  left 12 (T19: 5) and its ECO route 2 on M6 over queue 0's macro edge
  (T19: 2 at queue 12's pins); the route repair's result decides the row;
- slew: 3 partition pins over the views' 150 ps after the ECO's route,
  by up to 14.4 ps at the slow corner, behind repeaters that the ECO's
  own repair placed, which the flow does not mend after that route; the
  pin step would have to judge nets that it cannot yet see routed, or
  the repair be kept from driving a partition pin with a BUFx2;
- the ECO route took 118 minutes of T20's run, where T19's took 81.
