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
