==============================================================
Clean run: R11 and T19 from a fresh clone, with route repair
==============================================================

One ``make signoff`` built both levels from a fresh clone of ``6682617``
into an empty build folder and judged them, with eight threads for the
partition, fourteen for the top and four sign-off jobs:

.. code-block:: text

   git clone <checkout> run && cd run && ln -s <empty folder> build
   make signoff THREADS=8 THREADS_sam_port=8 THREADS_sam_top=14 SIGNOFF_JOBS=4

Its partition is R11 and its top T19. The partition was judged again
from the project's root, where the locked limits are compared, with
``--record`` and with ``--release``. The top was built through its
finish; its sign-off in the run was stopped unfinished and its root
judgements have not run (section 5), so this record gives the run's
course and the top's layout, not its verdict.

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

The run started at 02:51 UTC. Wall times are the stages' own (``logs/*.time``).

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
=================================  =============  ======================================

Fourteen threads took the top's route to 7,436 s, against 7,594 s at ten
on T18: its passes ran side by side with the partition's sign-off and
the root judgements of R11 (section 3), and the router's passes gained
little from the further threads. The route's violation count after every
pass (26,150, 4,310, 3,001, 1,312 and on to 5) and every line of the ECO
sessions' logs are those of T18, so the detailed route repeats across
thread counts here, and T19 is T18 up to the ECO's route.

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

5 Open items and next pass
==========================

T19's sign-off had not run when this record was written: the run's own sign-off of the top
started after the finish and was stopped unfinished, before its DRC
ended, and the root judgements of T19 with ``--record`` and
``--release`` have not run. Two partial runs judged T19 from the root,
for the short and for timing:

.. code-block:: text

   signoff run signoff/sam_top.toml --only lvs    SIGNOFF PARTIAL: lvs PASS, 7 of 7 items
   signoff run signoff/sam_top.toml --only slack,clocks,electrical
                                                  SIGNOFF PARTIAL: slack OPEN (40 of 45),
                                                  clocks, electrical, constrained,
                                                  exceptions, sdc PASS

The five slack items that fail are the two tool rows, with T18's
figures to the tenth of a picosecond: the ``req_ready`` outputs at
-135.3 ps (slow) and -4.7 ps (typical), and request-input hold in func
at -97.2, -90.5 and -92.2 ps (slow, typical, fast), every miss a
request input counted from the ``p_clk`` pin. Every other setup and
hold item passes, in func and shift.

In the run's own sign-off, stopped unfinished, 13 checks had passed
(size, design, structure, equiv, grid, coverage, bench, rtl, power,
crossings, macros, placement, gatesim), and LVS failed on one item only:
the clone at ``6682617`` still held T18's pending row for the short,
under which nothing failed ("nothing fails under the pending row
sam_top:lvs:shorts: remove the row"). That row is removed here.

The run's own checks that had finished by then, on R11 and T19:

- the clock report passes at both levels in func and shift; at the top,
  ``core_clk`` 222.4 to 495.9 ps with 80.9 ps of skew at the slow corner
  (54.1 ps fast), ``mem_clk`` 201.7 to 299.4 ps with 65.6 ps, ``cfg_clk``
  455.2 to 549.3 ps, each within its limit; the partition's ``core_clk``
  167.3 to 263.4 ps with 68.4 ps of skew;
- the targets check passes: SLVT 7.2% at both levels (15,093 of 210,302
  placed cells block-wide, 1,648 of 22,913 in the partition), the
  partition's start utilization 57.5%;
- idle power passes: 14.1% of full load (14.22 of 100.67 mW, standard
  cells, typical corner).

Flat timing, the pin check, the shift exception proof and the scan
shift simulation had not finished and were stopped with the sign-off;
their last results are T18's (``closure_run2.rst``, section 4).
The pending list (``signoff/pending``) now holds the two tool rows
(``req_ready`` and request-input hold in func, with T18's figures), flat
timing (T18's figures), and the routing rules row for the spacing
violation that the repair left. The rows for the short under LVS and
routing are gone: the repair's report holds no short, and LVS passes on
T19.

The next pass:

- finishes this run: ``make signoff`` again in the same clone and
  folder keeps every stage by its content hash and runs both levels'
  sign-off and the own checks (about 75 minutes, the top's DRC the
  longest), then ``--record`` and ``--release`` from the root on T19,
  ``make views`` on R11 and T19, and release 1.0 at the commit that
  records them;
- opens queue 12's pin edge before the route (section 1.4): the
  crossbar's horizontal wires to queues 12 to 15 held off that corner,
  or the extra M6 pairs of the grid left out over the two outer pin
  channels, with the IR drop checked against its 2.1% share (1.92% on
  T18);
- gives the partition's Liberty view the slew its input arcs assume: its
  setup and hold arcs on the request inputs are scalars (``req_addr``,
  for example), taken with a BUFx2 driving the pin, so the top's repair
  sees no cost in the slew of a long wire into a partition, and flat
  timing reads -57.0 ps of setup at the slow corner there; a
  max_transition on the view's inputs, or a slew-indexed arc, lets the
  top's repair lay the repeaters;
- names ``u_enable.u_up_sync``'s first stage in the partition's shift
  exceptions, with its proof in ``scripts/check_shift_exceptions``
  (flat shift hold, -2.1 ps at the slow corner on T18).
