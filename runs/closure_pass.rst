======================================
Closure pass: R9 judged again, T16
======================================

This pass changed the bench and the top's ECO stage and nothing before it,
so both levels keep the release run's layouts up to the top's routed
database (runs/release_run.rst). The partition is R9, judged again with
the new bench. The top T16 is T15's routed database (T15r) taken through
the new ECO stage and finished again. Both ran in the working build folder
with eight flow threads, and every stage before the top's ECO was kept
because the content of its inputs had not changed. Sign-off ran from the
project's root, where the locked limits are compared.

1 Partition, R9
===============

The bench's ``reset_port`` run now checks that ``req_ready`` stays 0 until
a port FIFO reset's release has passed two edges of both p_clk and
core_clk, sampled at each clock's edges. In that run the even ports'
clocks run 0.5% faster than core_clk, and their resets are released just
after a core_clk edge, so that the write side leaves reset a core cycle
before the read side. This catches mutant 10 (the enable's up synchronizer
stuck at 1), which the release run had described as showing only with a
clock ratio of 1.5. The twelve runs take 12.1 s together.

.. code-block:: text

   PASS  mutants      2 of 2 items passed      (26 of 30, control 20 of 20)
   SIGNOFF PASS sam_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same layout gave SIGNOFF PASS with 28
checks passed. The four survivors left (5, 6, 7 and 18) are described in
``doc/design_review.rst`` and in the README. Every figure of R9 is as in
the release run, because the layout is the same (``runs/signoff.csv``).

2 Top, T16
==========

2.1 ECO changes
---------------

The release run showed three faults in the ECO (runs/release_run.rst,
section 3). The stage was changed as follows.

- Request inputs. Sign-off counts a request input's hold at the top from
  the p_clk pin, and the earlier hold sessions had put 3,353 buffers on
  the 456 request inputs for that count, which took flat setup to
  -185.8 ps. The ECO's func sessions now leave these inputs out of hold
  repair (``ECO_HOLD_SKIP_INPUTS_sam_top``) and take the hold repair's
  buffers off their nets, keeping the port buffers and the placement's
  repeaters. The first session removed 2,650 buffers.
- Scan data pins. Shift sessions pad each SI pin that misses its hold
  margin in front of that pin, so that the other loads of the scan input
  keep their timing.
- Layer assignment. The ECO's global route lays the critical tenth of its
  nets by resistance, as the route stage does.

A fourth change, threshold swaps on the routed wires after the ECO's
route, was taken back before the finish stage (``e289cbc``). The
resizer's swaps on the routed database destroyed the wires of the 69 nets
around the 15 cells that it swapped, and the database that it wrote after
extraction had lost the router's patches, so the finish stage stopped on
unrouted nets. The ECO's database of T16 is therefore the one its route
wrote before extraction, which the committed stage writes. Its stamp was
moved on by hand so that the two-hour route did not run again.

2.2 Course of the ECO
---------------------

The sessions gave the figures below, each on the extracted wires of the
database it started from.

.. code-block:: text

   fast        2,650 removed, 199 added              hold   -42.0 -> +12.0 ps (request inputs left out)
   slow        13 added, 2 resized, 127 swapped      setup  -71.6 -> +10.1 ps
   shift_fast  144 hold, 9 output pads, 18 SI pads   13 SI pins padded
   shift_slow  3 added

The ECO's route laid 1,818 nets again, twice as many as T15's, because
each removed chain left one long net. Its first attempt stopped in the
router's third pass with DRT-1231 on the same pin as in the release run
(``g_queue[2].u_queue.u_read_gray_sync.stage1[4]`` SE), and the second ran
its 30 passes from 9,728 violations down to 427 in 2 hours. Of those, 154
are cut spacing on V6, 126 shorts and 96 metal spacing. A supply net is
named in 82 of them, and most lie on V6 and M6 over the queue cluster
(x 150 to 300 um, y 0 to 150 um). The ECO's global route reported 2.09%
usage, which means it counts only its own nets' demand. It sent the merged
request nets up by resistance across the crossbar's M6 and M7 tracks,
where the detailed router could not make room.

2.3 Sign-off
------------

Sign-off of T16 with ``--record`` gave:

.. code-block:: text

   OPEN  slack        37 of 45 items passed
     fail output_setup/func/SS: -0.13053 ns, u_port3/req_ready to p3_req_ready   [tool row]
     fail output_setup/func/TT: -0.001961 ns                                      [tool row]
     fail hold/func/SS: -0.094522 ns, p0_req_addr[0] to u_port0/req_addr[0]; 330 of 7374 endpoints
     fail hold/func/TT: -0.087442 ns; 372 endpoints
     fail hold/func/FF: -0.088977 ns; 394 endpoints
     fail hold/shift/SS: -0.13385 ns, scan_in[33] to g_queue[0].u_arbiter.after_last[2]/SI; 171 endpoints
     fail hold/shift/TT: -0.11453 ns
     fail hold/shift/FF: -0.10557 ns
   OPEN  clocks       13 of 16 items passed
     fail port_skew/func/SS/mem_clk: 0.052661 ns (at most 0.05), ch6_cmd_data[0]
     fail slew/func/TT: 187.22 ps (at most 60), g_queue[5].u_queue.read_pointer[0]/CLK
     fail slew/shift/TT: 187.22 ps (at most 60)
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed      (control survivor 107 only)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed      (212 of 1,058 windows drawn)
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN sam_top (not signed off): 27 passed; open: slack, clocks

Every failure is on the pending list, so the top is SIGNOFF OPEN where T15
was SIGNOFF FAIL. The level below now passes, and so do LVS, IR drop
(1.93% on VDD, 1.92% on VSS) and DRC in the windows drawn. The router's
427 violations are not seen by the routing check, which passes, nor in the
212 windows that the DRC deck drew. Setup at every corner now passes: the
crossbar, which missed by 37.0 ps on T15, is met after the slow session's
127 threshold swaps (+5.7 ps into queue 13's macro at the slow corner).
Every func hold miss is a request input into its partition, counted from
the p_clk pin (the tool row ``sam_top:slack:hold/func/*``), and every
other endpoint meets hold (+3.9 ps at the fast corner, into queue 1's
write address). In shift, the request inputs miss in the same way, and
three scan inputs miss at their first register: ``scan_in[33]`` into queue
0's arbiter chain (-133.8 ps at the slow corner), ``scan_in[32]`` into
queue 10's read pointer synchronizer (-65.5 ps) and ``scan_in[9]`` into
``u_port2`` (-3.0 ps at the fast corner). The first two registers sit
behind queue groups' clock gates. In the flow's shift sessions scan_en
holds every gate's test enable at 1, and OpenSTA then passes no rising
edge through the gate, so those sessions never timed these registers,
while sign-off does (a session on T16's final database found neither among
the 195 paths under the margin; with the case analysis on scan_en
released it found both, at -105.3 ps and -37.0 ps at the fast corner, as
sign-off reads them). The third is the partition's own scan
input pin, 3.0 ps short. The shift session padded 13 SI pins outside the
gates. The flow's shift sessions must release the gates' test enables, as
the project's clock report already does. mem_clk's two misses read the
same on T15 and T16, whose ECO routes differ, so they do not come from the
ECO's shorts as the release record supposed. The project's clock report
shows the cause: the net into ``clkbuf_leaf_37_mem_clk_trunk_2_out`` has
245.6 ps of slew at that leaf buffer's input, a branch that the route
stage left under-driven.

2.4 Flat timing and own checks
------------------------------

Flat timing of R9 and T16 gave the figures below against T15's.

=================  ============  ============  =====================================================
mode, corner       T15           T16           worst path on T16
=================  ============  ============  =====================================================
func slow setup    -185.8 ps     -74.2 ps      p3_req_addr[16] into u_port3's FIFO
func slow hold     +29.9 ps      +29.9 ps
func fast setup    +82.9 ps      +76.1 ps
func fast hold     -1.5 ps       -1.8 ps       a partition's slot command into a queue macro
shift slow hold    -87.2 ps      -87.4 ps      inside the partitions; boundary -55.5 ps
shift fast hold    -60.4 ps      -64.8 ps      inside the partitions; boundary -18.8 ps
=================  ============  ============  =====================================================

The request inputs gained 111.6 ps but still miss. On the worst path, the
placement's BUFx6f repeater drives the merged net alone, and its wire to
the partition's pin takes 372.2 ps. The ECO's sessions timed the merged
nets on parasitics that no longer fitted them (the fast session on the
first segment's SPEF, the later sessions with no wires at all), so slew
repair did not see the long wire and left it without repeaters. In shift
the request inputs' D paths into the port registers now miss at the
boundary (-55.5 ps at the slow corner, T15 -1.5 ps), because the func hold
buffers that covered them are gone.

The project's other checks on T16 are listed below.

==========================  ======  ==================================================
check                       result  figures
==========================  ======  ==================================================
clock report, sam_top       fail    mem_clk (245.6 ps of slew into one leaf buffer)
targets, sam_top            pass    SLVT 7.1% (15,027 of 210,661 placed cells)
idle power                  pass    14.2% (14.28 of 100.71 mW)
pin check                   pass    1,722 pins, none differs from the pin file
shift exception proof       pass    both levels
scan shift simulation       pass    every chain of both final netlists
==========================  ======  ==================================================

``signoff run --release`` on T16 gave SIGNOFF FAIL with 28 checks passed
and slack and clocks failed, the items of the pending rows, since an open
item fails under the release bars. Its figures equal those of the
``--record`` run (the record check passes).

The views were written from R9 and T16 by ``make views`` and read back in
fresh sessions, every read passing. CI passed on a clean clone of
``3f07bcc`` in 17.5 minutes with an empty HOME.

3 Comparison and next pass
==========================

The table compares the top's sign-off figures of the two passes.

==================================  ==============  ==============
figure                              T15             T16
==================================  ==============  ==============
setup, slow corner                  -37.0 ps        met
hold, func, fast corner             +3.7 ps         -89.0 ps (request inputs, tool row)
hold in shift, worst                -130.1 ps       -133.8 ps
mem_clk port skew, clock-pin slew   52.8, 187.7 ps  52.7, 187.2 ps
router violations at the finish     163             427
flat setup, func slow               -185.8 ps       -74.2 ps
==================================  ==============  ==============

T16 meets setup and moves the request inputs' hold to where the
specification counts it, but its ECO route is worse and flat timing still
misses. The request inputs' hold buffers belong out of the flow before
routing: the hold sessions after the tree should leave these inputs out,
so that the route stage lays and repeats their wires, and the ECO should
then have none to remove. That change reruns both levels from the
floorplan, because it touches the shared stage scripts, and did not fit
in this pass. The ECO's global route also needs the other nets' usage, or
a smaller change, so that its route converges.

The flow's shift sessions, after the tree and in the ECO, must release the
clock gates' test enables as the clock report does, so that the registers
behind the queue groups' gates are timed and their scan inputs padded.
The mem_clk branch into ``clkbuf_leaf_37_mem_clk_trunk_2_out`` needs a
stronger driver or a shorter wire in the route stage. The request inputs
in shift then need hold delay at the partition's end of their wires only
if flat timing in shift still misses once their wires are repeated.
