=========================================
Closure run: R10 and T17 from a fresh clone
=========================================

One ``make signoff`` built both levels from a fresh clone into an empty
build folder and judged them, with eight flow threads and four sign-off
jobs:

.. code-block:: text

   git clone <checkout> run && cd run && ln -s <empty folder> build
   make signoff THREADS=8 SIGNOFF_JOBS=4

The clone was made at ``f88a189``. Its partition is R10 and its top T17.
Each level was then judged again from the project's root, where the
locked limits are compared, once with ``--record`` and once with
``--release``.

1 Changes since T16
===================

The closure pass (runs/closure_pass.rst) left three causes open that a
change of the ECO alone could not reach, because they lie in the stages
before it. All three changes rerun both levels from the floorplan.

- **Request inputs out of hold repair from the tree on.** The top's
  request inputs count their hold from the port registers inside the
  partitions, whose own hold buffers meet it, where the top's timer counts
  from the ``p_clk`` pin. The hold sessions after the tree
  (``flow/stages/4_hold.tcl``) now leave them out (``hold_skip_inputs`` in
  ``flow/sam_top/setup.tcl``, which replaces the ECO-only Makefile
  variable), so the route lays and repeats their wires without the hold
  buffers that the ECO used to take off again. On T16 the ECO removed
  2,650 of them, rerouted 1,818 nets and left one repeater on a 372 ps
  wire (flat setup -74.2 ps at the slow corner).
- **Clock gates' test enables released in shift.** In shift the
  constraints hold scan_en, and with it every gate's test enable, at 1,
  and OpenSTA then passes no rising edge through the gate, so the flow's
  shift sessions never timed the registers behind the queue groups' gates
  (T16: ``scan_in[33]`` into ``g_queue[0].u_arbiter.after_last[2]``,
  -133.8 ps in sign-off). Every shift session now moves the case analysis
  from the port to the pins that the port's net reaches through its
  buffers (the scan flops' SE pins and the partitions' ``scan_en`` pins),
  as the project's clock report does, and leaves the gates' test enables
  free (``release_gate_test_enables`` in ``flow/common/procs.tcl``). On
  T16's routed top the ECO's shift session then padded 18 scan data pins
  where it had padded 13.
- **mem_clk branch nets.** The macros' clock buffers join the nets that
  feed the tree builder's leaf buffers; on T16 one such net drove 14 leaf
  buffers, 8 macro buffers and a register over 60 by 50 um, and its far
  leaf buffer saw 245.6 ps of slew at its input. A branch net over the
  builder's cluster size now hands its macro buffers to a sibling of its
  driver, fed from the driver's input, which keeps their depth, and a
  register hung on a branch net moves to the nearest leaf net below it
  (``split_crowded_branches`` and ``attach_far_sinks`` in
  ``flow/sam_top/clock.tcl``). On T15's placement this split two mem_clk
  nets and moved five registers, among them ``ch6_cmd_data[0]`` and
  ``g_queue[5].u_queue.read_pointer[0]``, T16's skew and slew misses; the
  tree stage's mem_clk spread at the slow corner went from 122.8 to
  82.3 ps on placement estimates.
A fourth change was tried and withdrawn before the run: a shift-mode
exception on the D pins of the partition's port FIFO (its words, write
pointer and ready register capture their scan inputs with scan_en at 1,
which ``scripts/check_shift_exceptions`` proved on R9's netlist). It would
have removed flat timing's shift miss on the request inputs (T16: -55.5 ps
at the slow corner into ``u_fifo.g_entry[3].word[52]``), but it cut the
hold check of the 56 request data inputs entirely, which sign-off's
constraints check refuses for a clocked input (``port_hold``, seen in CI
on ``2d9f253``). Those D paths therefore stay timed in shift.

2 Partition, R10
================

R10 is R9's flow with the shift session's test enables released: its one
shift hold session (fast corner) now times the registers behind the
partition's 73 clock gates. Synthesis, floorplan and placement repeat R9's.
The route was clean after its passes, in 1,339 s, and the ECO stage passed
the routed database on unchanged (``ECO_REPAIR_sam_port = 0``). Sign-off in
the run's own folder, and again from the project's root with the lock
compared, gave SIGNOFF PASS; ``--release`` gave SIGNOFF PASS too:

.. code-block:: text

   signoff run signoff/sam_port.toml --record    SIGNOFF PASS sam_port: 27 passed
   signoff run signoff/sam_port.toml --release   SIGNOFF PASS sam_port: 28 passed

==========================  =================================================
figure                      R10
==========================  =================================================
setup, func, slow           +5.5 ps (``slot_cmd[428]`` to its output)
hold, func, fast            +6.7 ps (a FIFO word into the next one's SI)
hold, shift, fast           +5.8 ps (``slot_grant[8]`` to ``release_valid[8]``)
clock-pin slew, typical     53.3 ps (limit 60 ps)
port skew, core_clk, slow   21.7 ps (limit 47.05 ps)
IR drop                     0.343% on VDD (2.4 mV), 0.30% on VSS (limit 0.4%)
mutants                     26 of 30 (86.7%), control 20 of 20
==========================  =================================================

3 Course of the run
===================

==============================  ==========  ==================================
stage                           wall time   note
==============================  ==========  ==================================
partition, synthesis to route   30 min      route 1,339 s, clean
partition sign-off              about 35 min  beside the top's flow
top, synthesis to tree          12 min      placement 326 s, tree 134 s
top, route                      173 min     30 passes, 7 violations left, 31.8 GB at its peak
top, ECO sessions               3 min       fast, slow, shift_fast, shift_slow
top, ECO route, as made         stopped     30-pass bound, 90 violations after 4 passes
top, ECO route, bounded         see below   5 passes, by hand
==============================  ==========  ==================================

The top's route took 38 minutes longer than T15's and needed its whole
bound of 30 passes (26,736 violations after the first, 714 after the
eighth, 7 at the end). The ECO's route of its 521 nets had 90 violations
left after its fourth pass, at five to six minutes a pass, so its bound
of 30 passes would have ended after the session's time for sign-off. It
was stopped, and the same stage script was run again by hand on the ECO
sessions' database with ``ROUTE_PASSES=5``, eight threads as in the run;
finish, sign-off and the project's own checks then ran on its result.
That bound is the only setting of T17 that ``make signoff`` at this commit
does not reproduce. The partition's sign-off in the run's folder (SIGNOFF
PASS) was judged again from the root (section 2); the top's sign-off in
the run's folder was stopped with the ECO route, and the top was judged
from the root alone.

4 Top, T17
==========

The ECO sessions found the routed top at -53.6 ps of setup at the slow
corner (T15r: -71.9 ps) and left it at +10.0 ps in their own estimate
after 151 threshold swaps and 12 resizes; the fast session added 116 hold
cells and removed no request-input buffer, because the hold sessions after
the tree had put none there. The shift sessions padded 4 scan data pins.
The ECO route had 521 nets to lay again (T16: 1,818).

Sign-off from the project's root (``--record`` and ``--release``, three
jobs each, side by side) gave the following. The verdicts and the open
items are listed in section 6.

=============================  =================================================
figure                         T17
=============================  =================================================
setup, func, slow              -111.8 ps on 33 endpoints, every one a channel
                               credit input into its queue's outstanding
                               counter (``ch5_credit``); T16 +5.7 ps
req_ready outputs, slow        -131.7 ps, counted from the clock pin (tool row)
hold, func, fast               -89.3 ps, every miss a request input, counted
                               from the ``p_clk`` pin (tool row)
hold, shift, slow              -55.3 ps, every miss a request input
                               (``p4_req_addr[7]``); T16 -133.8 ps at
                               ``scan_in[33]``, whose gated first register
                               now meets hold
IR drop                        1.90% on VDD, 1.92% on VSS (limit 2.1%), estimate
LVS                            fails: 8 shorts between nets, left by the
                               ECO route bounded at 5 passes
=============================  =================================================

5 Own checks
============

The clock report passes at both levels in func and shift. mem_clk, which
failed on T15 and T16, now reads 191.9 to 292.5 ps with 69.7 ps of skew
at the slow corner (limit 350 and 80 ps; T16 176.8 to 338.1 ps, 134.2 ps),
with its worst clock-pin slew 36.7 ps; core_clk reads 234.7 to 506.9 ps,
skew 82.2 ps (slow) and 52.0 ps (fast). The targets check passes (SLVT
7.2%, 15,067 of 210,515 placed cells), idle power 14.1% of full load
(14.24 of 100.68 mW) passes, the scan shift simulation passes on both
final netlists, and the partition's views were built and read back.

Flat timing fails: func slow setup -112.2 ps (the credit inputs, as in
sign-off), boundary setup -53.2 ps, func fast hold -4.3 ps (T16 -1.8 ps),
shift hold -7.7 ps at the slow corner on the request inputs' D paths
(T16 -87.4 ps and -55.5 ps) and -28.8 ps at the fast corner on
``scan_out[34]``. The pin check and the shift exception proof pass. The
top's views were built and read back.

6 Verdicts, open items and next pass
====================================

==========  =================  ==========================================
level       run from the root  verdict
==========  =================  ==========================================
R10         ``--record``       SIGNOFF PASS, 27 passed
R10         ``--release``      SIGNOFF PASS, 28 passed
T17         ``--record``       SIGNOFF FAIL: slack (credit setup, not on
                               the run's pending list), lvs (8 shorts),
                               clocks (a pending row with nothing left
                               under it, since removed)
T17         ``--release``      SIGNOFF FAIL: as above, and routing (16 of
                               20 rules: cut shorts and spacing on V4 to
                               V6 and M4 to M6)
==========  =================  ==========================================

Both top runs were still in their mutants, routing and DRC checks when
this record was written; the routing failure is from the ``--release``
run, and the mutants and DRC results of T17 were not read.

Against T16 the pass closed mem_clk (clock report and sign-off's clocks
check), the gated scan inputs' shift hold, and took flat shift hold from
-87.4 to -7.7 ps at the slow corner. It opened three items: setup on the
channel credit inputs, whose nets carry four hold buffers each, and LVS
shorts and routing rule violations from the ECO route that was bounded
by hand. The next run keeps
the ECO route's bound of 30 passes (about 2.5 hours at T17's pace, so it
needs a session of its own), and first traces which hold session
buffers the credit nets and against which count, so that the slow
corner's setup margin holds there.

