=====================================================
R13, R14 and T25: both levels on the reset crossings
=====================================================

The RTL changed at ``8de8389``: every register that a reset does not clear
now sees that reset only through a register on its own clock (plan,
section 10.4; design review, row C5). The change reaches both levels, so
the partition and the top are built again from synthesis. Every figure
below names its run; sign-off is ``signoff`` 1.6d, run by ``make signoff``
in the run's own clone with ``THREADS=8 THREADS_sam_port=8
THREADS_sam_top=14 SIGNOFF_JOBS=4``.

1 R13: the partition on the new RTL
===================================

R13 was built from synthesis at ``8de8389``. Its stages took
about 38 minutes, 1,545 s of them in the detailed route, which ended
clean after its passes. Synthesis gave 21,653 cells, against 21,973 placed
on R9. Its sign-off in the run:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[3]
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.024758 ns (at least 0), refill_entry[2]$_DFFE_PP_/QN to slot_cmd[270]$_DFFE_PP_/D; 48 of 11665 endpoints miss, by 0.3792 ns in all
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 0.436 % (at most 0.4), 3.05 mV at place3634 (69.633, 55.89)
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       20 of 22 items passed
   SIGNOFF FAIL sam_port (not signed off): 23 passed; failed: ir, slack, electrical, record

Three of the four have a cause in the flow rather than in the change:

- The scan inputs have no load when ``buffer_ports`` runs, because the
  chains are stitched after it, and the partition's stitching gave them no
  buffer of their own. R11 and R12 passed only because hold repair had put
  buffers on those nets. Since ``42b649e`` the partition's chains are
  stitched with ``-input_buffer``, as the top's are.
- The partition's ECO repairs nothing, and the route took the slow
  corner from -6.3 ps at global route to -24.8 ps. The top's threshold
  swap session on the routed and extracted wires (``5_eco_swap.tcl``)
  changes no wire; run on a copy of R13's ECO database it swapped 57
  cells and left setup at +10.1 ps and hold at +15.1 ps on the flow's
  own extraction. Since ``42b649e`` the partition's ECO stage ends with it
  (``ECO_SETUP_sam_port=1``).
- The record check compares with R12's recorded figures, and the new
  layout differs from it (setup, and 165,690 um of wire against 172,430).

The IR drop of 0.436% on VDD lies in a dense stretch of the hash stage's
command registers and their output buffers, about midway between two M5
strap pairs (10.704 um apart); no single cell there stands out. R11 read
0.343%.

R13's bench, coverage, gate-level and mutant checks on the new RTL pass.
Hold in func read +1.2 ps at the fast corner, against R12's +6.7 ps.

2 R14: a buffer at each scan input, and threshold swaps
=======================================================

R14 is R13 placed again at ``42b649e``. Its route took 2,113 s and ended
clean. The ECO's threshold swap session swapped 48 cells and took the
slow corner from -22.2 to +9.6 ps on the flow's extraction. Every scan
input now has its own buffer (``scan_in_buffer_0`` to ``3``), and the
electrical check passed. The sign-off in the run failed two items before
it was stopped ahead of its DRC, gate-level and mutant checks:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail hold/shift/FF: -0.002515 ns (at least 0), slot_grant[1] to release_valid[1]$_SDFF_PN0_/D; 2 of 11652 endpoints miss, by 0.002884 ns in all
   FAIL  ir           drop/VDD: 0.43 % (at most 0.4), 3.01 mV at place3634 (69.633, 55.89)

The IR drop lies where R13's did, since the placement hardly changed.
Along the row through the worst node the drop is 1.4 to 1.6 mV beside
the strap pairs at 64.5 and 75.2 um and 3.0 mV midway, so the rails
between two pairs carry half of it. A second M5 pair now stands midway
between every other two (pitch 21.408 um from 5.652 um), the nearest at
70.9 um. A halved pitch would have doubled the strap via stacks, which
block M3, the partition's fullest layer.

The hold miss is on an input path in shift, from ``slot_grant[1]``, which
counts from the mean ``scan_clk`` arrival, through two hold buffers of the
functional sessions to a register behind a later leaf of the gated tree.
No hold session of the partition repairs after the route, and the shift
session before it buffers the scan ports' own nets only. The ECO's fast
sessions now pad, in front of the register pin alone, each register
behind an input that misses hold by less than 5 ps when the ECO repairs
nothing else (``ECO_INPUT_PADS_sam_port``, ``fb23baf``).
``slot_grant[1]`` had 38.6 ps of setup slack at the slow corner. On a copy
of R14's route the func and shift sessions each put three buffers in
front of three input register pins (shift hold -2.9 to +4.5 ps on the
flow's extraction), and the ECO route laid the 12 nets again clean in a
second session after a DRT-1231 stop in the first (1,018 s at four
threads).

3 R15: signed off
=================

R15 is the partition at ``fb23baf``, built again from the floorplan. Its
route took 1,462 s and ended clean. The ECO's fast sessions found no input
register under 5 ps (func +6.0 ps, shift +6.8 ps on the flow's
extraction), so the ECO route had no net to lay, and the threshold swap
session swapped 15 cells, from -2.9 to +10.1 ps at the slow corner. Its
sign-off in the run passed every check but the record, which compares
with R12's figures:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       21 of 22 items passed
           fail wire_length_um: 1.6596e+05, recorded as 1.7243e+05 (within 3.45e+03)
   SIGNOFF FAIL sam_port (not signed off): 26 passed; failed: record

The figures below are sign-off's.

==================================  ==============  ==============
figure                              R12             R15
==================================  ==============  ==============
setup, func, slow corner            +5.5 ps         +7.6 ps
hold, func, fast corner             +6.7 ps         +6.6 ps
hold, shift, fast corner            +5.8 ps (R11)   +2.3 ps
IR drop, VDD and VSS                0.343%          0.241%, 0.258%
standard-cell area                  3,824 um2       3,852 um2
wire length                         172,430 um      165,960 um
mutants (all, control)              26 of 30, 100%  26 of 30, 100%
==================================  ==============  ==============

Setup is the worst of the registers (+10.2 ps, from ``refill_entry[2]`` to
``slot_cmd[671]``) and the outputs (+7.6 ps at ``slot_cmd[185]``). From the
project's root, ``signoff run signoff/sam_port.toml -D build=BUILD
--record`` on R15 ends in SIGNOFF PASS (27 passed), and the record
(``runs/signoff.csv``) now holds R15's figures. With ``--release``, which
compares with that record and allows nothing open, it ends in SIGNOFF
PASS (28 passed).

Shift hold at the fast corner is again worst at ``release_valid[1]`` from
``slot_grant[1]``, where the flow's extraction read +6.8 ps and sign-off
+2.3 ps, so the ECO's 5 ps margin did not pad it. The partition's
survivors are the four of R12.

4 T25: the top on R15
=====================

T25 is the top built from synthesis on R15's views at ``fb23baf``, with
every change of the previous pass (``runs/closure_run5.rst``, section 5).
Placement read -15.7 ps, the tree stage -31.3 ps, and global route
-65.2 ps before its repair and 0.0 ps after, with no overflow (M3 at
24.8%, M6 at 23.3%). Its detailed route, bounded at 30 passes and sharing
the machine with R15's root sign-off runs and CI, took 9,048 s and 27.3 GB
and left these violations after each pass:

.. code-block:: text

   26721 3820 2512 982 822 728 601 528 444 403 226 122 71 69 69 69 27 33 33
   25 25 19 19 17 17 24 24 21 21 20

On the route's own extraction the slow corner read -97.9 ps (TNS
-8,719 ps), worst at queue 9's write data (``wdata_in[43]``), against
T24's -53.9 ps at the same kind of endpoint; the ECO's slow sessions and
threshold swaps are the stages that mend these. The ECO had started when
this record was written, and the ECO route, the route repair, the finish,
sign-off of the top and the project's own checks of both levels had not
run. They continue from the saved stages with the run's own command in
its clone.

5 R16 and T26: both levels again on a new machine
=================================================

The machine that held T25's build folder was replaced while T25 was in
its route repair, so its stages after the route were lost. R16 and T26
are R15 and T25 built again from synthesis in a fresh clone of
``56fb5fd``, whose changes since ``fb23baf`` are records and the ECO
stage's marker (a file that stands while the ECO's sessions run, so that
an ECO stopped between sessions runs again), with the same command. The
top's synthesis was started beside the partition's flow, since it does
not read the partition's views; every later stage of the top ran after
the partition's finish.

R16's stages took the times of R15 (route 1,487 s, ended clean; ECO
threshold swaps 15 cells, slow setup +10.1 ps on the flow's extraction),
and its sign-off in the run ends in SIGNOFF PASS (27 passed), its record
check now comparing with R15's figures. Each of the 20 figures that the
record holds for the partition equals R15's to its last recorded digit
(setup +7.6 ps, hold +2.3 ps in shift, wire length 165,960 um).

T26's global route has no overflow, with M3 at 24.8% and M6 at 23.3% as
on T25; the setup repair there started at -60.9 ps, at queue 9's write
data, and ended at +6.9 ps, at queue 14's credit counter, on the repair's
own estimate. Its route (global and detailed), with the machine to
itself from its detailed route on, took 10,352 s and 27.4 GB
and left T25's violations after every one of its 30 passes, 20 after the
last. Its ECO sessions gave T25's figures:

==========================  ============================================
session                     T26 (as T25)
==========================  ============================================
fast                        hold -29.3 ps before, +12.0 ps after on its
                            derated estimate; 34 partition pin buffers
                            and the slot command pads
slow                        setup -98.1 ps before, +10.0 ps after on its
                            estimate; 5 pin buffers, 30 cells added, 1
                            resized, 110 threshold swaps
shift fast                  hold -59.2 ps before, -1.9 ps after; 16
                            scan data buffers, 5 write enable buffers
                            and the slot command pads
shift slow                  nothing to repair (setup 431.0 ps, hold
                            16.7 ps)
==========================  ============================================

The ECO route laid 3,787 nets again (global route 135 s, detailed route
1,817 s) and left 2 violations. On its extraction the slow corner read
-202.8 ps at ``p3_req_ready``, an output whose budget the flow counts
from the clock pin as sign-off does (the tool row on the pending list),
and -48.7 ps at the registers and macros; the threshold swap session
then swapped 27 cells and left +10.0 ps, hold +20.6 ps, and 6 pins over
their slew limit for the route repair's slew step. All of this equals
T25's figures at the same stages.

The route repair (``5_fix``) laid again the wires of 51 nets in the two
windows around the ECO route's violations, 16 nets under 60 ps of slack
keeping theirs, and left these violations after each of its first twelve
passes, about four minutes a pass:

.. code-block:: text

   1410 254 159 71 59 59 20 20 17 16 16 9

Its further passes, the finish, sign-off of the top and the project's
own checks of both levels on the finished layouts had not run when this
record was written; the session that ran them ended, and every run with
it, before they could. With T26's build folder, ``make signoff
THREADS=8 THREADS_sam_port=8 THREADS_sam_top=14 SIGNOFF_JOBS=4`` in its
clone keeps every saved stage by its content hash and runs the route
repair again; on a new machine the same command builds both levels from
synthesis, which took about 4.5 hours up to the route repair.

6 R17 and T27: both levels again on a further new machine
=========================================================

The machine that held T26's build folder was replaced while T26 was in
its route repair, so T26's stages were lost as T25's had been. R17 and
T27 are R15 and T25 built again from synthesis in a fresh clone of
``7a177c9``, whose changes since ``56fb5fd`` are records only, with the
same command (``make signoff THREADS=8 THREADS_sam_port=8
THREADS_sam_top=14 SIGNOFF_JOBS=4``), the top's synthesis again started
beside the partition's flow. The run started at 15:15 UTC; the top's
route started at 16:03, 48 minutes later.

R17's route took 1,451 s and ended clean, its ECO swapped threshold
twins to +10.1 ps at the slow corner, and its sign-off in the run ends
in SIGNOFF PASS (27 passed), every one of the 22 figures of its record
check equal to R15's (setup +7.552 ps, hold +2.31 ps, wire length
165,960 um, 21,653 synthesised cells).

T27's global route and its repair gave T26's figures (no overflow, M3 at
24.8% and M6 at 23.3%; setup -60.9 ps before the repair, at queue 9's
write data, and +6.9 ps after, at queue 14's credit counter). Its
detailed route did not repeat T25's and T26's: its first pass left
26,833 violations where theirs left 26,721, and its passes went on
differently, ending at 13 after the 30th where theirs ended at 20:

.. code-block:: text

   26833 3730 2537 926 730 584 503 461 444 398 253 177 80 66 66 66 21 21
   21 20 20 14 14 14 14 33 33 16 16 13

The inputs of the detailed route (the repaired database and its
guides) were not kept from T26, so where the two runs first part was not
found; the figures that the global route and its repair print are T26's,
and T26 had repeated T25's route pass for pass, so the route at fourteen
threads does not always repeat here. The route took 9,128 s and 26.3 GB
(T26: 10,352 s), its first pass 9 min 44 s and its second 11 min 27 s;
of the later passes, which took 1 to 7 minutes each, most used 1.0 to
2.6 times their elapsed time in processor time, so one or two workers
around the last violations set their length, and the detailed route as
a whole used 5.8 of its 14 threads on average. The 13
violations left are seven on M7 (shorts and spacing) between 211.8 and
217.7 um east, 11.8 to 21.8 um north, and six on M4 and M6 at
207.7 to 208.0 um east, 98.7 and 124.6 to 127.6 um north. On the
route's own extraction the slow corner read -101.4 ps (TNS -8,960 ps),
against T26's -97.9 ps.

Its ECO sessions:

==========================  ============================================
session                     T27
==========================  ============================================
fast                        hold -27.3 ps before, +12.0 ps after on its
                            derated estimate; 33 partition pin buffers
                            and 1,646 slot command pads
slow                        setup -101.5 ps before (queue 9's
                            ``wdata_in[43]``), +10.1 ps after on its
                            estimate; 5 pin buffers, 29 cells added, 1
                            resized, 126 threshold swaps
shift fast                  hold -58.8 ps before, -2.3 ps after; 15
                            scan data buffers, 6 write enable buffers
                            and 559 slot command pads
shift slow                  nothing to repair (setup 430.9 ps, hold
                            18.2 ps)
==========================  ============================================

The ECO route laid 3,639 nets again (global route 30 s). Its detailed
route, whose passes took 1.5 to 9 minutes each, left these violations
after each of its first 27 passes, 119 minutes in:

.. code-block:: text

   7645 1227 1004 204 118 98 75 75 29 27 26 26 17 16 16 16 14 15 14 14
   14 13 13 13 13 12 11

T26's ECO route had left 2 violations after its 30 passes in 1,817 s.
Its further passes, the threshold swaps, the route repair, the finish,
sign-off of the top and the project's own checks of both levels had not
run when this record was written, 5 hours 39 minutes after the run
started; the session that ran them ends, and every run with it, before
they can. The times of this run and T26's give about eight hours for a
whole build and judgement from synthesis on this machine: 48 minutes to
the top's route, 2.5 to 2.9 hours of route, about 30 minutes to 2 hours
of ECO route, up to 2 hours of route repair (T26's pace), and about
1 hour 15 minutes of finish and sign-off (T19's). That is longer than a
working session, so the top is judged only where a build folder
outlives the session that starts it; with this run's build folder,
``make signoff THREADS=8 THREADS_sam_port=8 THREADS_sam_top=14
SIGNOFF_JOBS=4`` in its clone keeps every saved stage by its content
hash and starts the ECO again from the routed database (its marker
stands), which repeats what it had done.

7 R18, T28 and T29: a bounded route, and M7 over the cluster's columns
=======================================================================

The machine that held T27's build folder was replaced during its ECO
route. R18 and T28 are both levels built again from synthesis in a fresh
clone, started at 21:41 UTC with the same command, at ``fc9e700``,
whose one change to the flow bounds the top's route, ECO route and route
repair at seventeen passes (``ROUTE_PASSES_sam_top``): with thirty, a
build from synthesis had taken about eight hours (section 6).

R18's stages took R17's times (route 1,472 s) and its sign-off in the
run ends in SIGNOFF PASS (27 passed), every one of the 22 figures of its
record check equal to R15's (setup +7.552 ps, hold +2.31 ps, wire length
165,960 um, 21,653 synthesised cells). The top's route started at 22:35,
54 minutes after the run.

7.1 T28's route
---------------

T28's global route and its repair gave T26's and T27's figures (no
overflow, M3 at 24.8% and M6 at 23.3%; setup -60.9 ps before the repair,
at queue 9's write data, and +6.9 ps after). Its detailed route
repeated T25's pass for pass, this time, to the seventeenth:

.. code-block:: text

   26721 3820 2512 982 822 728 601 528 444 403 226 122 71 69 69 69 27

The route took 9,389 s and 26.0 GB, its detailed route 2 hours 10
minutes: the first two passes 13 min 31 s and 15 min 32 s, the
fourteenth to sixteenth 9 min 19 s to 9 min 40 s each at 1.1 times
their elapsed time in processor time (one worker busy), and the
seventeenth 7 min 50 s at ten. The bound therefore saved little of the
route's time on this run, whose passes were slower than T27's. On the
route's own extraction the slow corner reads -97.9 ps (TNS -8,727.5 ps),
T25's figure.

Of the 27 violations left, 12 are shorts and spacing violations on M7
over ``u_port2`` at x 213.6 to 220.8 um, y 11.7 to 21.8 um, between queue
read data nets and the supply straps, and 15 lie on M4 and M6 at the
pin edges of queues 0 and 1 (x 177.8 um), 4 and 5 (207.9 um) and 12
and 13 (267.8 um). After its thirteenth pass the route had 69, about
half of them on M7 and V6 over ``u_port2`` between x 205 and 222 um and
the rest at the same pin edges. T20, T22 and T27 also kept violations
on M7 over ``u_port2`` between x 204 and 218 um after their last
passes.

7.2 Why M7 over u_port2
-----------------------

Over the queue cluster's columns (x 157.0 to 298.7 um) the power grid
lays five extra M7 strap pairs in every 10.8 um, one pair every 1.8 um,
for the die's full height (``flow/sam_top/pdn.tcl``), so 0.616 um lie
between pairs. A signal wire keeps 72 nm from a strap, the layer's
spacing to wide metal, so only 14 of the 53 M7 tracks in each 3.42 um
band of columns can carry a wire there, where the global router counts
about 20 that no strap covers, less the tenth held back on every layer.
Over the partitions M7 is the one vertical layer. ``scripts/track_demand.py``
counts, for each 3.42 um band, the nets whose M7 guides cross a given
height against the tracks a wire can use. On T28's guides, at y = 16 um
(over ``u_port2`` and ``u_port4``, south of the band):

==============  ============  ============  ==========
band from x     T28 demand    trial demand  usable
==============  ============  ============  ==========
208.14 um       6             8             14
211.56 um       14            10            14
214.98 um       15            11            14
218.40 um       17            13            14
235.50 um       11            7             11
238.92 um       15            9             12
242.34 um       1             11            14
==============  ============  ============  ==========

so the global route asked more M7 tracks than the detailed router can
use in the two bands beside the channel between ``u_port2`` and
``u_port4``, the first of them where T20 to T28 kept their M7 violations.

From ``4f1a3bf`` the top's global route holds back 37% of M7 instead of
10% (``route_adjustments`` in ``flow/sam_top/setup.tcl``), which leaves
it about 12.6 of its 20 counted tracks in each band over the columns. A
region adjustment over the columns alone (``set_global_routing_region_adjustment``)
was tried first and stopped: its log gave GRT-0114, an edge with no
free track whose reduced capacity wrapped to 65,533, so the share is
the whole layer's. M7 carried 7.1% of its capacity on T28's global
route. The trial column of the table is a global route of T28's tree
database with that share alone, without the repair (17 min at four
threads): no overflow, M7 at 9.9% of its lowered capacity, 1,043,528 um
of wire against T28's 1,040,047 um, and at y = 45 um the bands from
211.56 to 218.40 um ask 8, 9 and 7 tracks where T28's asked 13, 14 and
12. The share does not reach the queue macros' pin edges, whose
violations are on M4 and M6.

7.3 T29
-------

T28's build was stopped when its ECO had started, and T29, the top
built again at ``4f1a3bf`` in the same clone, took the machine. The
top's settings file is an input of every stage of the top, so T29
started again from synthesis on R18's views.
It read -15.7 ps at placement and -31.3 ps after the tree stage, as
T25 and T28 did. Its global route gave the trial's figures (no overflow,
M7 at 9.9%, 1,043,528 um), and its repair started at -36.9 ps, at queue
8's write data, where T28's started at -60.9 ps, and ended at -0.6 ps on
the stage's report (T28: 0.0 ps). Its detailed route, with the machine
to itself but for the project's CI run in its global route, left these
violations after each pass:

.. code-block:: text

   26860 3695 2460 740 585 479 423 401 363 300 177 95 27 26 26 26 5

The detailed route took 1 hour 12 minutes where T28's took 2 hours 10
minutes, and the route stage 6,044 s and 26.2 GB where T28's took
9,389 s: passes 4 to 12 took 1.5 to 6 minutes each where T28's took 3
to 9, and passes 13 to 16 about one minute each, where T28's fourteenth
to sixteenth took 9.5 minutes each. After its eleventh and twelfth
passes no violation lay on M7, M6 or V6 over ``u_port2`` or ``u_port4``,
where T28 then had about 38 bounding boxes; every one was at the queue
cluster's pin channels (x 178, 207 to 211 and 248 um, M2 to M6) or at
three west-edge pins on M6. The 5 left after the seventeenth pass are
three on M4 at queue 4's pin edge (x 207.8 to 207.9 um, y 96.6 to
99.1 um), where the pin edges' violations have stood since T14, and two
on M6 at x 248.9 to 249.7 um, y 125.0 to 127.6 um, over queue 10's
pins, between crossbar command nets and a clock net. On the route's own
extraction the slow corner reads -82.4 ps (TNS -5,666.7 ps), at queue
9's write data (``wdata_in[31]``), against T28's -97.9 ps (TNS
-8,727.5 ps); the ECO's slow session and threshold swaps are the stages
that mend these.

T29's ECO, ECO route, route repair, finish and sign-off, and the
project's own checks of both levels on the finished layouts, had not
run when this record was written, 5 hours 38 minutes after the run
started; the session ends, and every run with it, before they can. On
this machine a build from synthesis now reaches the end of the top's
route in about 3 hours 20 minutes (54 minutes to the top's placement,
16 minutes of the top's placement and tree stages, 1 hour 41 minutes of
route), where T27 took about 4 hours 15 minutes and T28 about 3 hours 30
minutes with its bound. With T29's ECO route and route repair at T26's
pace (30 minutes and about an hour) and 1 hour 15 minutes of finish and
sign-off, a whole build and judgement would take about 6 to 6.5 hours.
The ECO's route and the route repair still route their nets globally
with no layer held back.

The project's test command (``.ci/run``, with an empty HOME, in a fresh
clone of ``d7e5ea9``) passed in 840 s during T29's global route.

8 R19 and T30: the route repair stops at a pin without access point
====================================================================

The machine that held T29's build folder was replaced before its ECO.
R19 and T30 are both levels built again from synthesis in a fresh clone
of ``99627d6``, started at 06:58 UTC with ``make signoff THREADS=8
THREADS_sam_port=8 THREADS_sam_top=14 SIGNOFF_JOBS=4`` and the top's
synthesis beside it.

R19 repeats R18: its sign-off in the run ends in SIGNOFF PASS (27
passed), every figure of its record check equal to R15's (setup
+7.552 ps, hold +2.31 ps, wire length 165,960 um, 21,653 synthesised
cells). The top's route started 56 minutes after the run.

T30 repeated T29 to the end of its route: -15.7 ps at placement, -31.3 ps
after the tree stage, the same global route (1,043,528 um, no overflow),
and the same violations after each of the detailed route's 17 passes,
5 after the last; the route stage took 6,225 s and 25.6 GB. Its ECO
sessions then gave:

==========================  ============================================
session                     T30
==========================  ============================================
fast                        hold -24.8 ps before, +12.0 ps after on its
                            derated estimate; 1,463 cells added (pin
                            buffers and slot command pads), 52 s
slow                        setup -81.3 ps before, +10.1 ps after on its
                            estimate; 7 pin buffers, 34 cells added, 17
                            resized, 144 threshold swaps, 98 nets to
                            route again, 58 s
shift fast                  hold -88.5 ps before, -11.1 ps after on its
                            derated estimate; 6 scan data buffers, 5
                            write enable buffers, 436 buffers after 381
                            slot command outputs, 32 s
shift slow                  nothing to repair (setup 465.6 ps, hold
                            20.6 ps)
==========================  ============================================

The ECO route laid 3,032 nets again (global route 94.8 s, detailed route
1,759.4 s, stage 1,913 s and 25.1 GB); its log reports these violations
after each pass:

.. code-block:: text

   7151 660 558 29 7 6 6 3 3 3 3 3 3 3

The 3 left are on M4 at queue 4's pin edge (x 207.8 to 207.9 um, y 96.6
to 102.2 um), where T29's route had left three. On the ECO route's
extraction the slow corner reads -264.1 ps, and after the routed
threshold swaps (32 cells) -167.9 ps, with 39 pins over their slew
limit. The worst paths are no longer the crossbar's: they are the
configuration register ``cfg_hash_row[2]`` into ``u_port7`` (-167.9 ps),
``u_port6`` (-158.8 ps) and ``u_port5`` (-107.4 ps). On that path the
slow session's long-wire repeater ``wire15116`` (BUFx4f at 216.3,
96.4 um) drives ``net15115``, whose pins lie within 76 by 17 um and
whose routed wire is 220.7 um long and reaches y = 151.0 um: the wire
alone takes 168.3 ps and the slew at the next buffer is 505.3 ps. The
slow session judged that net on its placement estimate, and the ECO
route's global route, which holds back no layer share, took it round
the cluster.

The route repair's slew step found ``u_port4/cfg_hash_row[2]`` at
519.4 ps against the partition view's 150 ps and buffered it at the
partition's north edge (2 cells added, 4 nets to route again), and its
first round destroyed the wires of 87 nets in the three windows round
the ECO route's violations, 50 nets under 60 ps keeping theirs. Its
detailed route then stopped in its first pass, 5 minutes in, with
DRT-1231: ``ch9_cmd_data[2]$_DFFE_PP_/SE`` has no access point. The ECO
route answers this stop with a new session that routes again
(``ECO_ROUTE_ATTEMPT`` in ``flow/stages/5_eco_route.tcl``); the route repair
has no such answer, so the stage failed and the top's finish did not
run. The top's sign-off in the run, started on the layout that was not
there, ends in SIGNOFF FAIL (5 passed, every layout check failed for
want of a finished database), and it judges nothing of T30.

The stop was read at 12:30 UTC, 5.5 hours after the run started, and a
route repair, finish and sign-off of the top take about 2.5 hours, so
T30's route repair was not run again in that session. Two weaknesses stand
open from this run: the route repair stops where the ECO route would
start again, and the ECO's slow session repairs on placement estimates
nets that the ECO route can lay far longer, here on a path that the
route stage had left with slack.
