===========================================
Closure run: T18 on R10, with the shift budget and the swap session
===========================================

T18 is the top built by ``make signoff`` at ``594b5dc`` in the build
folder of the closure run (``runs/closure_run.rst``), whose partition R10
came from a fresh clone of ``f88a189``. No input of the partition changed
since, so make kept R10's stages by their content hashes and built the
top again from the floorplan on, with ten threads (``THREADS=10``) and
four sign-off jobs. Section 2 gives the course of the run.

1 Changes since T17
===================

1.1 Where the credits' hold buffers came from
---------------------------------------------

T17 missed setup at the slow corner on the channel credit inputs
(-111.8 ps, ``ch5_credit`` into ``g_queue[5].u_channel.outstanding[5]``).
The credit nets were traced through the stage databases of T17:

- after the tree and hold stage (``4_cts.odb``) and after the route
  (``5_route.odb``), ``ch5_credit`` runs from the port through its input
  buffer ``input60`` straight to its loads;
- in ``6_final.odb`` four hold buffers (``hold13477``, ``hold13478``,
  ``hold13479``, ``hold13508``) and one repeater stand on it.

The ECO's sessions number their new cells in order. The fast session's
116 hold cells come first, then the slow session's 28 slew repeaters
(``net13428`` to ``net13455``, with ``wire13456``) and 3 hold cells,
then the ``shift_fast`` session's 126 hold cells, among them the four
above. The ``shift_fast`` session buffers the scan ports' nets and those
named in ``shift_hold_inputs``, which held ``ch*_credit``. In shift the
credits counted from the mean ``scan_clk`` arrival with an earliest
arrival of 0, and the queue cluster captures them later than that mean;
since T17's shift sessions also time the registers behind the queue
groups' clock gates (their test enables released), the session found the
credits' D paths short and buffered them, which no functional session
sees.

1.2 The shift inputs' earliest arrival
--------------------------------------

The top's constraints said that the tester drives every data input at
mid-cycle of ``scan_clk`` and took 5 ns as the latest arrival, but gave 0
as the earliest, which is a tester that drives on the clock edge. An
input driven at mid-cycle changes half a period after the edge. The
earliest arrival is now 2.5 ns, a quarter period, which leaves the
quarter before mid-cycle to the tester's edge placement and the chip's
paths to the block's pins (``constraints/sam_top.sdc``, shift mode; the
shift port budget in ``signoff/sam_top.toml`` says the same, and the
integration notes, section 5, give it to the chip). The latest arrival and
the outputs' budgets are unchanged. ``shift_hold_inputs`` is gone from
``flow/sam_top/setup.tcl``, so the shift sessions buffer the scan ports'
nets alone. The partition's shift budgets are unchanged.

On T18 the tree stage's shift sessions found one miss, at ``scan_out[34]``
(-137.7 ps at the slow corner), where T17's found 237 endpoints
(-13,857 ps in all).

1.3 Threshold swaps on the routed wires
---------------------------------------

T17's slow ECO session left the top at +10.0 ps in its estimate, and the
top read -31.1 ps once the ECO's 521 nets were routed: the path from
``u_port0/slot_valid[9]`` into ``g_queue[9]``'s macro read +13.1 ps on the
routed database before the ECO and -31.1 ps after its route. Such a swap had been tried once before, inside the ECO's route
session (T16, ``runs/closure_pass.rst``), and taken back because the
wires of the swapped cells' nets were destroyed and the database written
after extraction had lost the router's patches.

Two causes were found on T17's routed database. ``repair_timing`` sets
its parasitics source to the detailed routing when every net is routed,
and a swap then stopped the session in the global router (SIGSEGV in
``addDirtyNet``); inside an incremental global route the same swaps
destroyed the wires of 435 nets. The ECO's slow session never met this,
because its new cells' nets are still unrouted when it swaps.

The ECO stage now ends with a session of its own
(``flow/stages/5_eco_swap.tcl``, at the slow corner, only where the ECO
sizes for setup). It reads the routed database and the SPEF that the
ECO's route session extracted, holds the routed-design check at 0 for the
length of the repair, so that the timer keeps every net's extracted
parasitics, swaps threshold twins only, stops if any cell was added,
removed or resized or if a net lost its wires, and writes the database
without extracting. On T17's routed database (standing in for the ECO's
output) it took the slow corner from -53.6 to +10.0 ps with 156 swaps and
no net without wires, and a fresh session that read the written database
and the same SPEF read +10.0 ps too.

2 Course of the run
===================

=================================  ===========  =====================================
stage                              wall time    note
=================================  ===========  =====================================
partition, every stage             0            kept by content hash (R10)
partition sign-off, in the run     about 20 min SIGNOFF PASS, 27 passed
top, floorplan to tree and hold    about 12 min shift sessions: one miss, ``scan_out[34]``
top, route                         7,594 s      30 passes, 5 violations left (T17: 173
                                                min at eight threads, 7 left)
top, ECO sessions                  about 3 min  see below
top, ECO route                     5,223 s      280 nets, 30 passes, 2 violations left
top, threshold swaps               36 s         none needed, +10.6 ps routed
top, finish                        138 s
=================================  ===========  =====================================

The run was started at ``1894315`` and stopped twice within its first
ten minutes, for ``ddd218b`` (``shift_hold_inputs``, a stage input of
every top stage) and, during the route, for ``594b5dc``, whose Makefile
adds the swap session to the ECO stage. The second stop ended make alone:
the route's own process ran on and wrote its database, and ``make
signoff`` at ``594b5dc`` then took it by its content hash and went on
from the ECO stage. No stage input changed between the route's start and
``594b5dc``, so every stage of T18 is what ``make signoff`` builds at
that commit from R10's partition, assuming the flow repeats exactly at
ten threads, as T17 and T18 did in their common hold sessions (950 and
11 cells at eight and ten threads alike).

The ECO's sessions found the routed top at -56.2 ps of setup at the slow
corner and left it at +9.0 ps in their estimate after 159 threshold
swaps, 7 resizes and 26 slew repeaters; the fast session added 101 hold
cells; the ``shift_fast`` session buffered no input net, padded four
scan data pins and ``scan_out[34]`` (11 cells), and estimated one
internal shift hold path at -1.6 ps at the fast corner (a queue group's
``grant_enable`` into queue 8's write enable); ``shift_slow`` changed
nothing. 280 nets were routed again (T17: 521). The route's extraction
read +10.6 ps of setup at the slow corner with the ``req_ready`` outputs
left out (T17: -31.1 ps), so the swap session had nothing to swap.

The two violations that the ECO route left lie at queue 12's macro pins
(267.8, 101.5 um): a short on M6 between ``g_queue[12].u_merge.n114`` and
``n119`` and a spacing violation on M4 between ``n115`` and the macro's
pin. The route stage's own last five violations were laid again by the
ECO route, which destroys the wires of the nets its report names. A
second such round on the ECO's report was started on a copy of T18's
database (3 nets without wires, 62 violations after its first pass) and
stopped unfinished, to leave memory to sign-off.

3 Sign-off of T18
=================

The top was judged in the run's folder and again from the project's root
with ``--record`` and with ``--release`` (four and three jobs, side by
side), both with the pending list rewritten for T18 (section 5), which
the run's own folder still judged against T17's rows.

=============================  =================================================
figure                         T18
=============================  =================================================
setup, func, slow              every register and macro endpoint met, worst
                               +10.6 ps into queue 9's macro (T17 -111.8 ps
                               on the credit inputs)
req_ready outputs              -135.3 ps slow, -4.7 ps typical, counted from
                               the clock pin (tool row)
hold, func                     -97.2 ps slow, -90.5 ps typical, -92.2 ps
                               fast, every miss a request input counted from
                               the ``p_clk`` pin (tool row)
hold, shift                    met: +2.9 ps fast, +19.9 ps typical, +34.1 ps
                               slow (T17 -55.3 ps)
clocks, electrical, sdc        pass
IR drop                        1.92% (13.5 mV, limit 2.1%), estimate
DRC                            pass
LVS                            one short, ``g_queue[12].u_merge.n114`` to
                               ``n119`` on M6
routing                        that short, and one M4 spacing violation
                               beside it at queue 12's macro pins
mutants                        100%, control 95%
=============================  =================================================

4 Own checks
============

In the run, on T18 and R10: the clock report passes at both levels in
func and shift (core_clk 222.3 to 495.9 ps, skew 80.9 ps slow and 54.1 ps
fast; mem_clk 201.7 to 299.3 ps, skew 65.6 ps; p_clk skew 29.1 ps); the
targets check passes (SLVT 7.2%, 15,093 of 210,302 placed cells); idle
power is 14.1% of full load (14.22 of 100.67 mW); the scan shift
simulation passes on both final netlists; the pin check and the shift
exception proof pass. The placed-level check
(``make check-placed-sam_top``) passes every item on T18's placed
database, which was built on R10's final views.

Flat timing fails:

============  ============  ============  ===========================================
mode, corner  setup         hold          worst path
============  ============  ============  ===========================================
func slow     -57.0 ps      +28.8 ps      ``p5_req_addr[18]`` into the port FIFO: a
                                          BUFx6f at the top drives 47 fF into the
                                          partition's first hold buffer (364 ps)
func fast     +85.9 ps      +0.4 ps       (T17: -4.3 ps into queue 3's macro)
shift slow    +527.6 ps     -2.1 ps       inside ``u_port5``, ``u_enable.read_up``
                                          into ``u_up_sync``'s first stage
shift fast    +665.4 ps     -30.9 ps      ``scan_out[34]`` (T17 -28.8 ps)
============  ============  ============  ===========================================

Sign-off, timing the partitions by their Liberty views, meets setup on
the request inputs. The view's input arcs do not carry the cost of the
slew that the top's long wire brings to the partition pin, so the top's
repair leaves that wire with one repeater; the next pass gives the top's
repair a slew limit at the partition pins, or the view a max_transition
on its inputs. The shift hold miss at ``u_up_sync`` is a synchronizer
first stage that the partition's own shift exceptions do not name; the
partition meets it alone (+5.8 ps in shift at the fast corner).

The views of both levels were built from R10 and T18 with ``make views``
and read back (``rc=0``).

5 Verdicts, open items and next pass
====================================

==========  =====================  ==========================================
level       run                    verdict
==========  =====================  ==========================================
R10         in the run's folder    SIGNOFF PASS, 27 passed
T18         in the run's folder    SIGNOFF FAIL: slack and routing on T17's
                                   pending rows (two with nothing left under
                                   them, no row for the routing short), and
                                   record (hold moved from T17's figure)
T18         ``--record``, root     SIGNOFF OPEN: 26 passed; open: slack
                                   (tool rows), lvs and routing (the short
                                   and the spacing violation)
T18         ``--release``, root    fails lvs, slack and routing, which
                                   ``--release`` allows no open row in;
                                   its DRC had not finished when this was
                                   written, and the session's end stopped it
==========  =====================  ==========================================

The pending list for T18 (``f4852b0``) holds the two tool rows
(``req_ready`` and request-input hold in func, with flat timing standing
in), the short at queue 12's macro pins under LVS and routing, the
spacing violation beside it, and flat timing.

Against T17 this run closed setup on the credit inputs, hold in shift,
and all but two of the ECO route's violations; DRC passes, and the
crossbar's loop meets setup in sign-off. The next pass:

- ends the ECO stage with a second round on the ECO route's own report
  (destroy the named nets' wires and route them again), as a top-only
  session in the ECO stage, for the short and the spacing violation;
- gives the top's repair a slew limit at the partition pins, so that the
  request wires into the partitions get their repeaters (flat setup);
- names ``u_enable.u_up_sync``'s first stage in the partition's shift
  exceptions, with its proof in ``scripts/check_shift_exceptions``;
- builds both levels once more from a fresh clone for release 1.0.
