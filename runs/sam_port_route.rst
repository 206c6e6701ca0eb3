=====================
sam_port routing
=====================

The partition routes on M2 to M5 only, with its grid's supply pins on M5.
The first attempt placed the cells at a density target of 0.70 against a
utilization of 60%. Global routing with a quarter of every layer held back
overflowed for over 100 rounds; with a tenth held back on M3 to M5 it
finished with no overflow, but detailed routing did not converge:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total           803538        484340           60.28%             0 /  0 /  0
       Completing 100% with 41458 violations.
   [INFO DRT-0199]   Number of violations = 46613.

The placement picture showed why. At a target of 0.70 the placer had packed
the cells towards the band edge and left the lower corners empty, so the
router's demand was local and far above the 60% average. The run was stopped
in its second pass, 47 minutes after routing began.

The second attempt spread the cells with a density target of 0.62, just above
the placed utilization, and held back 0.15 of M3 to M5 and 0.25 of M2. Global
routing used 63.5% of the resources with no overflow. Detailed routing ended
its first pass with 30,451 violations, a third fewer, and was stopped in its
second pass when the work landed. A first pass this far from clean seldom converges in the remaining passes.

The third attempt started from the paths and the violation table of the
second. Nine tenths of its violations were on M2 and M3, most of them
end-of-line and keep-out rules at pin landings, and global routing had
filled M3 to 77%. Three causes were found and fixed together.

The scan stitcher ordered registers in strips but sorted them by x before
strip, so each chain zigzagged across every strip. Chains also ignored the
clock net that reaches each register, and 1,809 of the 2,104 hold buffers
sat on scan inputs, at links between two gated branches. Fixed, the chains
follow one clock net at a time, the nearest net next, and a buffer beside
each chain's last register drives the scan output:

.. code-block:: text

   attempt 2   [INFO DPL-0022] HPWL after  207178.1 u   Inserted 2104 hold buffers.
   attempt 3   [INFO DPL-0022] HPWL after  124815.1 u   Inserted  289 hold buffers.

The M5 straps now stand 10.8 um apart instead of 5.4, because every
strap's via stacks to the rails block M3 and M4 tracks. A rail then runs at
most 5.4 um to a strap, which is about 0.6 mV of drop at 33 mA against the
partition's 0.4% share. Global routing holds back 0.30, 0.20, 0.10 and 0.10
of M2 to M5, which moves demand from M2 and M3 up. Holding back 0.45 and
0.40 of M2 and M3 (run 3a) left global routing unable to remove its
overflow, and it was stopped.

Two placements were routed side by side to judge padding: one free site on
the right of every cell at a density target of 0.70 (run 3b), and none at
0.62 (run 3c). Both had chains grouped by clock net but still the faulty
serpentine within each net. The one without padding had fewer violations at
90% of its first pass (8,258 against 8,944) and ended the pass at 13,558, so
cells are not padded. The run that followed (3d) has every fix above.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2              135826         82197           60.52%             0 /  0 /  0
   M3              238320        121236           50.87%             0 /  0 /  0
   M4              199474         79404           39.81%             0 /  0 /  0
   M5              194577         21791           11.20%             0 /  0 /  0
   Total           768197        304628           39.65%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 222160 um
   [INFO DRT-0199]   Number of violations = 13523.
   [INFO DRT-0199]   Number of violations = 3266.
   [INFO DRT-0199]   Number of violations = 2627.
   [INFO DRT-0199]   Number of violations = 656.
   [INFO DRT-0199]   Number of violations = 407.
   [INFO DRT-0199]   Number of violations = 250.
   [INFO DRT-0199]   Number of violations = 239.
   [INFO DRT-0199]   Number of violations = 182.
   [INFO DRT-0199]   Number of violations = 180.

After the sixth pass every remaining violation lay in about 25 by 17 um at
x = 33 to 66 um, y = 8 to 25 um, most of them in one 9 by 8 um patch at 79%
utilization, and a pass took 17 minutes of which the router kept only two
threads busy. The patch holds 27 BUFx16f clock buffers. Each of the 64
table entries has its own gated tree, whose leaf buffers sit at the
centroids of the entry's registers, and because the entries' registers are
spread bit by bit across the partition, those centroids coincide for many
entries. Moving each entry gate to its registers' centroid before the tree
(run 3e) left the patch as it was, so that run was stopped after its clock
tree. Run 3d then stalled (182 and 180 violations after its seventh and
eighth passes) and was stopped, since the router keeps no database of a
run it does not finish. What would remove the patch is a smaller buffer for
the gated trees' leaves, or fewer leaves for each entry.

Three attempts have now missed a clean route, so the target stays open with
180 violations as the best figure. To take the partition to GDS and through
sign-off all the same, the flow can bound the router's passes
(``ROUTE_PASSES``) and keep a layout with violations
(``ROUTE_KEEP_VIOLATIONS=1``). Such a layout is not clean, and sign-off's
routing and DRC checks judge it as it is. Run 3f, a four-pass route of run
3d's database kept that way, was stopped in its first pass once the fourth
attempt's tree had relieved the patch.

The fourth attempt (run R4) goes after the patch itself. The tree builder
gives each table entry's gated net, 49 registers spread over most of the
partition, a two-level tree of five buffers of the root buffer's size
(BUFx16f, 1.19 um wide) and three dummy loads, and the branch points of the
64 entries coincide. A branch drives about 13 registers, which BUFx8
(0.65 um) does easily. The tree stage now resizes every buffer below a gate
with at most 100 registers to BUFx8 and lets the builder add no dummy
loads. Giving the builder a smaller tree buffer (``-tree_buf``) left those
buffers at BUFx16f. On the same placement as R3d:

.. code-block:: text

                                        R3d         R4
   BUFx16f below the entry gates        360         0
   densest 9 x 8 um window              93%         83%
   9 x 8 um windows over 75% full       481         139
   the R3d patch (x 41-50, y 17-25)     79%         74%
   area after the tree                  3,934 um2   3,852 um2
   hold buffers                         289         230
   core_clk at the slow corner          210-277 ps  222-284 ps
   slow corner after the tree           -6.1 ps     -9.3 ps

R4 was routed with four passes and kept its violations, as the Makefile
now does for the partition, because a route to the end would have taken
longer than the rest of the pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13169.
   [INFO DRT-0199]   Number of violations = 2957.
   [INFO DRT-0199]   Number of violations = 2358.
   [INFO DRT-0199]   Number of violations = 614.
   5_route 6080.90 s, 12331340 kB

After the same four passes R3d had 656. Four fifths of the 614 still lie
in the table's region at x = 33 to 66 um, y = 8 to 25 um, on M2 to M4
(spacing, end-of-line keep-out and shorts). The smaller tree buffers took
the densest windows from 93% to 83% but did not move the table's own
registers and their read multiplexers, which fill that region. Four
attempts have now missed a clean route. The routed partition reads
-88.6 ps (TNS -4,272 ps) at the slow corner on its SPEF, with both corners
loaded.

Extraction was not read by the timer in any of these runs. The flow called
``extract_parasitics`` and reported timing after it, but that command fills
the database only, and the reports kept the placement or global-route
estimates. The stages now write the SPEF and read it back. R4's global
route reads -51.7 ps at the slow corner and -19.4 ps of hold at the fast
corner with both corners loaded, and the partition has no timing repair
after global routing.

The fifth attempt (run R5) started from R4's violation report, in which
324 of the 614 violations involved the table entries' own clock nets, 245
of them the root nets below the entry gates. All 64 entry gates had been
placed in one strip about 25 by 5 um beside their write decode (x = 35 to
70 um, y = 15 to 20 um, sixteen of them in a single 5 um square), so every
entry tree started there, and the tree builder's double-spacing rule on
each root net took about a tenth of the M4 tracks across the table. The
tree stage now lays the 64 gates on a 16 by 4 grid over the middle 90% of
their registers before the trees are built (84.8 by 26.7 um), and clears
the non-default rule from the 432 nets below gates with at most 100
registers. Nothing else changed.

.. code-block:: text

   R4  [INFO GRT-0102] Start extra iteration 11/50
   R5  [INFO GRT-0102] Start extra iteration 1/50
   R5  [INFO GRT-0018] Total wirelength: 216326 um
   R5  [INFO DRT-0199]   Number of violations = 10463.
   R5  [INFO DRT-0199]   Number of violations = 1727.
   R5  [INFO DRT-0199]   Number of violations = 1283.
   R5  [INFO DRT-0199]   Number of violations = 52.
   R5  [INFO DRT-0267] cpu time = 01:57:05, elapsed time = 00:22:23

======================================  ==========  ==========
after the fourth pass                   R4          R5
======================================  ==========  ==========
router violations                       614         52
violations on clock nets                324         0
detailed routing, wall time             97.7 min    22.4 min
global-route wire length                221,203 um  216,326 um
M5 global-route use                     11.25%      8.29%
slow corner on the route's own SPEF     -88.6 ps    -79.1 ps
======================================  ==========  ==========

The 52 left are end-of-line keep-out, shorts and rechecks on M2 and M3,
spread over the partition with no patch of more than 12 in a 10 um square,
and none involves a clock net. The table's gated trees were the cause of
the stalled routes since attempt 3. The route is still bounded, now at
twelve passes, because a fifth pass was not run in R5.

Run R6 keeps R5's tree and adds three changes. The route is bounded at
twelve passes instead of four. Setup is repaired again on global-route
wires, which the partition could not afford while global routing needed
eleven overflow rounds. The M5 straps stand 10.704 um apart instead of
10.8 um, because the core is exactly nine pitches of 10.8 um wide, so the
tenth strap pair did not fit and the rails east of the last strap ran
10.4 um to the edge fed from one side, where sign-off read R4's 0.69% drop.

.. code-block:: text

   R6  0* | ... |  -56.613 |     -284.8 |    -2996.4 |    342 | slot_cmd\[647\]$_DFFE_PP_/D
   R6  final | ... |   -8.137 |       -8.1 |       -8.1 |      1 | u_fifo.ready_q$_SDFF_PN0_/D
   R6  [INFO DRT-0199]   Number of violations = 10521.
   R6  [INFO DRT-0199]   Number of violations = 1955.
   R6  [INFO DRT-0199]   Number of violations = 1599.
   R6  [INFO DRT-0199]   Number of violations = 13.
   R6  [INFO DRT-0199]   Number of violations = 0.
   R6  [INFO DRT-0267] cpu time = 02:14:35, elapsed time = 00:25:24

The partition routes clean on M2 to M5 for the first time, after five
passes and 25 minutes. Global routing after the repair used 216,329 um of
wire. On the route's own SPEF the slow corner still misses by 59.3 ps
(TNS -0.98 ns), because the extracted wires read about 50 ps worse than the
global-route estimate on the table's paths, where the repair had left
-8.1 ps.

Run R7 aims the repair at global route above what extraction adds: 55 ps
of setup margin, from R6's 51 ps between the repair's -8.1 ps and the
SPEF's -59.3 ps on the same table paths, and a 20% slew margin for the
twelve pins that R6 left 6 ps over the limit at the fast corner. Hold is
now repaired one corner a session, fast, slow and fast again, and then in
a shift-mode session at the fast corner that buffers only the scan ports'
nets, since R6 missed shift hold at the fast corner by 0.5 ps on two scan
inputs.

.. code-block:: text

   R7  final | ... 1076 resized, 144 buffers ... |   -7.821 | ... | 976 | u_fifo.ready_q$_SDFF_PN0_/D
   R7  [INFO DRT-0199]   Number of violations = 10554 / 2002 / 1355 / 120 / 10 / 9 / 9 / 0.
   R7  5_route 2256.96 s
   R7  slow     max  wns       0.0 ps  tns         0.0 ps   (the route's own SPEF)

R7 routes clean after eight passes and meets setup at the slow corner and
hold at the fast corner on its own SPEF, with 976 endpoints left inside
the 55 ps margin at global route. The repair added 0.6% of area (3,875 um2
against 3,853).

The table gives each run's density target (with one site of padding where
marked), the shares of M2 and M3 held back, and the violations after the
pass named.

==========  ==========  ==========  ===========  ===============  ===========
attempt     density     held back   GR overflow  DR violations    result
==========  ==========  ==========  ===========  ===============  ===========
1           0.70        0.10/0.25   0            46,613 (pass 0)  stopped
2           0.62        0.15/0.25   0            30,451 (pass 0)  stopped
3a          0.70, pad   0.45/0.40   not removed  \-               stopped
3b          0.70, pad   0.30/0.20   0            8,944 (90%)      stopped
3c          0.62        0.30/0.20   0            13,558 (pass 0)  stopped
3d          0.62        0.30/0.20   0            180 (pass 7)     stopped
3e          0.62        0.30/0.20   \-           \-               stopped
3f          0.62        0.30/0.20   0            8,288 (80%)      stopped
4           0.62        0.30/0.20   0            614 (pass 3)     bounded
5           0.62        0.30/0.20   0            52 (pass 3)      bounded
6           0.62        0.30/0.20   0            0 (pass 4)       clean
7           0.62        0.30/0.20   0            0 (pass 7)       clean
==========  ==========  ==========  ===========  ===============  ===========

Placed timing of attempt 2 at the slow corner: WNS -0.6 ps, TNS -1.6 ps.
After the clock tree of attempt 1: core_clk 221 to 277 ps and p_clk 106 to
141 ps at the slow corner, with 1,979 hold buffers; on global-route
parasitics the slow corner read -134.8 ps on ``refill_entry`` to ``slot_cmd``
paths, from wire detours.

R7 passed every sign-off check of the partition but setup, which missed by
1.6 ps on one input path (``req_valid`` to ``u_fifo.ready_q``), its IR
share and the mutant bar. The flow's own extraction read that path at
+0.6 ps. Run R7e is R7's routed database through the ECO stage: the fast
corner's session added 36 hold buffers where hold stood within the 10 ps
margin, the slow corner's session sized three gates for setup with a 10 ps
margin, and the 86 nets whose pins or cells changed were routed again with
every other net's wires kept.

.. code-block:: text

   R7e  eco: 36 cells added, 0 resized      (fast)
   R7e  eco: 3 cells added, 3 resized       (slow, setup 0.6 to 3.2 ps)
   R7e  [INFO DRT-0199]   Number of violations = 321 / 71 / 63 / 1 / 1 / 0.
   R7e  eco: routed, slow setup 0.1 ps, hold 31.7 ps, 0 slew violations

Sign-off on R7e: the input path misses by 1.1 ps instead of 1.6 ps, and two
``slot_cmd`` outputs now miss output setup by up to 6.1 ps (R7 met it),
behind the hold buffers of the fast corner's session. The ECO is
therefore off by default at both levels (``ECO_REPAIR=1 ECO_SETUP=1``
turns it on), and the partition's figures are R7's. Three attempts (R6,
R7 and R7e) have missed the last picoseconds of setup.

R8: the changed RTL in the clean run
====================================

R8 is the partition of the clean ``make signoff`` run (``runs/clean_run.rst``),
on the RTL changed after the freeze (Todmorden-SAM plan, sections 10.1 to
10.3) and three flow changes. The outline stays at the freeze's
99.36 x 66.96 um whatever the synthesized area, which put the start at 57.5%
of the core (3,624.2 um2 of cells). Every clock tree buffer moves sideways
to its nearest M5 strap pair once the tree is built, because R7's worst
drop lay at the core gate's leaf buffers half-way between two pairs:

.. code-block:: text

   cts: 517 clock buffers moved to their strap pairs, 2.66 um on average

The route was clean after its passes (1,785 s). Its own extraction read
the slow corner at +8.1 ps and the fast corner's hold at +5.5 ps.

The ECO was on by default for this run, with a fast-corner hold session
that had the slow corner loaded beside it. It added 35 hold buffers and
4 sizing buffers, and its route of the 82 changed nets then stalled at the
pass bound:

.. code-block:: text

   eco: u_table.entry_command\[2508\]$_DFF_P_/SE has no access point, wires of net3893 destroyed
   eco: detailed route left 60 violations
   eco: routed, slow setup -6.0 ps, hold 32.0 ps, 0 slew violations

The partition's ECO is therefore off again (``ECO_REPAIR_sam_port = 0``),
and R8 is the routed database passed on unchanged. Sign-off on it is listed
below beside R7.

======================================  ==========  ==========
sign-off, sam_port                      R7          R8
======================================  ==========  ==========
setup, slow corner                      -1.6 ps     +6.1 ps
hold, fast corner (func)                pass        +5.5 ps
output hold in shift, fast corner       pass        -6.6 ps
static IR drop, VDD                     0.52%       0.34%
mutants (all draw)                      25 of 30    25 of 30
======================================  ==========  ==========

The one miss left in timing is ``req_ready``'s output hold in shift at the
fast corner, from ``u_fifo.ready_q`` (R7 met it; why R8 reads 6.6 ps less
was not traced). In func the same output meets setup by 96 ps at the slow
corner, so a buffer in front of the port would mend it, but that needs a
new partition view and a new top, and was not done in this pass.

R9: the release run's partition
===============================

R9 is the partition of the release run (``runs/clean_run.rst``). It is R8's
flow with one change in the shift hold session after the tree. Hold repair
never buffers in front of a port, so that session now pads the partition's
``req_ready`` and scan outputs in front of their port buffers until each
reads 25 ps of hold on placement wires:

.. code-block:: text

   pad: req_ready hold slack 35.0 ps
   pad: scan_out[3] hold slack 28.5 ps
   pad: 4 buffers in front of output port buffers

Synthesis, floorplan and placement are R8's, since their inputs did not
change. The route was clean after its passes (1,454 s), and the ECO stayed
off. Sign-off on R9 is listed below beside R8.

======================================  ==========  ==========
sign-off, sam_port                      R8          R9
======================================  ==========  ==========
setup, slow corner                      +6.1 ps     +4.6 ps
hold, fast corner (func)                +5.5 ps     +6.2 ps
hold, fast corner (shift)               -6.6 ps     +4.7 ps
static IR drop, VDD                     0.34%       0.345%
placed cells (sign-off's count)         22,911      22,913
mutants (all draw)                      25 of 30    25 of 30
verdict                                 OPEN        OPEN
======================================  ==========  ==========

Every check passes on R9 but the mutant bar, whose five survivors are those
of R8. The worst shift hold is now inside the partition (``slot_valid[7]``,
+4.7 ps at the fast corner), and ``req_ready`` is no longer among the ten
worst paths.
