# Todmorden-SAM

Todmorden-SAM is the request decoder and stack address mapper of an HBM4 base
die. It takes 56-bit memory requests from eight host ports, each on its own
forwarded clock, splits them into aligned 64-byte bursts, maps every burst to
one of sixteen channels through a programmable XOR hash, and writes the
commands into sixteen two-clock queues that drain to the channel controllers
under credit flow control. It is built in ASAP7 for 1.0625 GHz at the slow
corner (SS, 0.63 V, 100 C) as one top level, `sam_top`, around eight copies
of the hardened port partition `sam_port` and sixteen `fakeregfile_64x64`
queue macros.

![Routed top, run T19](runs/sam_top_route.png)

The picture is the finished top of run T19 (release 1.0, clean run at `6682617`): eight partitions in two rows
around the queue cluster at the band's centre, with the crossbar's wires
on M6 and M7 between them and the denser power mesh over the cluster's
columns.

**Status: the partition of the current RTL is signed off; the top of
the current RTL is routed, not yet finished or signed off.** The RTL changed at
`8de8389`, where every register that a reset does not clear came to see
that reset only through a register on its own clock (plan, section 10.4).
Release 1.0's layouts R11 and T19, and every later run up to R12 and T24,
hold the RTL before that change, and the figures below that name them
describe those layouts. On the current RTL, the partition R15, built at
`fb23baf` after R13 and R14 failed (runs/closure_run6.rst), passes every
check of its sign-off in its run but the record check, which compares
with R12's figures, and ends in SIGNOFF PASS (27 passed) from the
project's root with `--record`, which writes its figures to the record,
and with `--release` (28 passed): setup +7.6 ps at the slow corner (an output; +10.2 ps at
the registers), hold +6.6 ps in
func and +2.3 ps in shift at the fast one, IR drop 0.258%, mutants 26 of
30. R16, R15 built again from synthesis on a new machine at `56fb5fd`,
ends in SIGNOFF PASS in its run (27 passed) with every recorded figure
equal to R15's. The top T25, built on R15's views at `fb23baf`, and T26, T25 built
again at `56fb5fd` on R16, each lost its build folder when the machine
was replaced during its route repair; T26 had repeated T25's figures
through its ECO, whose route left 2 violations and, after the routed
threshold swaps, +10.0 ps of setup at the slow corner on the flow's
extraction (the `req_ready` outputs aside, which the flow counts from
the clock pin as sign-off does). R17 and T27 are both levels built again
from synthesis at `7a177c9` on a further new machine; T27's route left
13 violations after 30 passes in 9,128 s, and its build folder was lost
with the machine during its ECO route. R18 and T28 are both levels built
again from synthesis at `fc9e700` on the next new machine, with the
top's route stages bounded at seventeen passes. R18 ends in SIGNOFF PASS
in its run (27 passed) with R15's figures. T28's detailed route repeated
T25's pass for pass and left 27 violations after its 17 passes
(9,389 s), reading -97.9 ps of setup at the slow corner on its own
extraction before the ECO: 12 violations on M7 over `u_port2`, where the
queue cluster's strap pairs leave the detailed router 14 of every 53 M7
tracks and the global router counted about 20, and 15 at queue macros'
pin edges (runs/closure_run6.rst, section 7). T29 is the top built
again at `4f1a3bf`, whose global route holds back 37% of M7; its detailed route
left 5 violations after its 17 passes, none on M7 over the partitions,
in 1 hour 12 minutes where T28's took 2 hours 10 minutes, and read
-82.4 ps of setup on its own extraction before the ECO. R19 and T30 are
both levels built again from synthesis at `99627d6` on the next new
machine: R19 ends in SIGNOFF PASS in its run with R15's figures, and T30
repeated T29's route. T30's ECO route left 3 violations at queue 4's pin
edge and -167.9 ps of setup at the slow corner after its threshold swaps,
on the configuration path `cfg_hash_row[2]` into `u_port5` to `u_port7`,
whose repeater net the ECO route laid 220.7 um long; its route repair
stopped in its first pass with DRT-1231 (a pin without access point),
which the ECO route answers with a new session and the route repair does
not, so T30 was not finished (runs/closure_run6.rst, section 8).
No top of the current RTL has yet reached the end of its ECO route, its
finish or its sign-off, so the reset crossing change is not yet signed
off at the top. A build of both levels from synthesis to a judged top
took about eight hours here with thirty route passes, and with T29's
route it would take about 6 to 6.5 hours (runs/closure_run6.rst,
section 7.3); the machine has been replaced between sessions, so the
top's sign-off needs a session that runs the whole build or a build
folder that outlives its session.
The picture above is T19's, of the RTL before `8de8389`.

**Release 1.0 and the pass after it.** The figures below are those of
release 1.0 (commit `c5150aa`, tag `v1.0`), with T20's where the table
names it. That pass's partition R12 is signed off, its tops T20 and T22
failed sign-off, and its top T24 was never finished (see "Next pass"
below); the release's layouts are rebuilt from the release commit. Release 1.0 is the clean run of
runs/closure_run3.rst: `make signoff
THREADS=8 THREADS_sam_port=8 THREADS_sam_top=14 SIGNOFF_JOBS=4` from a
fresh clone of `6682617` into an empty build folder, stopped once during
the top's sign-off and started again in the same clone and folder at
`fcd5f4a`, whose changes are records only, so that make rebuilt no
stage. Its partition R11, R10 built again byte for byte, ends in SIGNOFF
PASS in the run and from the project's root with `--record` (27 passed)
and `--release` (28 passed): setup +5.5 ps at the slow corner, hold
+6.7 ps in func and +5.8 ps in shift at the fast one, clock-pin slew
53.3 ps, IR drop 0.343%, mutants 26 of 30.

Its top T19 ends in SIGNOFF OPEN (27 passed; open: slack, routing) from the root with `--record`, and
`--release` fails on the open rows, as it must (SIGNOFF FAIL, 28 passed; failed: slack, routing, the same
six items). Every
failing item is on the pending list. Setup is met at every register and
macro endpoint (+9.8 ps from `u_port6`'s slot valid into queue 0's macro
at the slow corner), hold in shift is met (+2.9 ps at the fast corner),
and DRC (on the 212 of 1,058 windows that the command samples), LVS,
clocks, electrical, IR drop (1.92% on VSS, 1.90% on VDD) and mutants
(100%, control 95%) pass. What stays open besides the command's two tool rows
is one M4 spacing violation at queue 12's macro pins, which the route
repair stage left after its 30 passes (T18's short on M6 there is gone).
The run's own sign-off of the top failed its level check and its record
as well, because it started before the partition's own run had written
its report; `make signoff` now waits for it (`420e7f2`).

Two rows of the pending list are limits of the command, whose mean clock
arrival at the top leaves the partitions' registers out: the
`p<i>_req_ready` outputs (-135.3 ps at the slow corner) and the request
inputs' hold in func (-97.2 ps at the slow corner, every miss a request
input). Flat timing across both levels, which counts both from the port
registers, stands in for them, and meets hold in func at the fast corner
(+0.4 ps). Flat timing itself fails on setup at the slow corner on the
request wires into the partitions (-57.0 ps), where the top leaves 111
partition input pins above the kit's 320 ps slew limit, unseen by either
level's checks, and on hold in shift (-2.1 ps inside a partition, -30.8 ps
at `scan_out[34]`); see the weaknesses below.

**Next pass.** The flow at this commit carries the pass after
release 1.0 (runs/closure_run4.rst and runs/closure_run5.rst). Against
release 1.0 it changes, each from a figure of T19, T20 or T22: the
top's stages read flow constraints that count the request inputs' setup
budget from the port registers (`4cfa325`); the top's tree stage sets
its buffers beside the M5 strap pairs and apart (`ef683b4`); the partition's timing views give every
input pin a 150 ps slew limit (`VIEW_MAX_TRANSITION`); the partition's
shift exceptions name all five synchronizer first stages and the top's
the write pointers' synchronizers too (`f0d883d`); the top's ECO pads the
scan outputs in shift to its hold margin plus 40 ps and the queue macros'
write enables that miss hold in shift (`3e57c00`), buffers each
partition input pin still near its slew limit before its own slew
repair (`394ed77`), starts its route again in a new session after a
DRT-1231 stop (`368f3ea`), and in its fast sessions derates the
partitions' clock-to-output arcs early and pads the slot commands that
then miss hold (`41ac3a6`, in shift too since `700e003`); the route repair keeps the wires of every net
under 60 ps of setup slack (`adc4270`), starts with a slew step on the
ECO route's extraction (`eefb1c1`) and takes a second round around what
its first leaves (`f703d5e`); each outer pin channel of the
queue cluster leaves out one strap of the extra M6 pairs (`f0d883d`);
and flat timing holds every pin to its Liberty slew limit.

That pass's partition R12, R11's layout with the new exceptions and
views, ends in SIGNOFF PASS from the project's root with `--record` (27
passed) and `--release` (28 passed). Its top T20, built at `368f3ea`
with both M6 straps left out of the outer channels, ends in SIGNOFF FAIL
in its run (24 passed; failed: routing, ir, slack, electrical, record):
the router left no violation, so the routing row of the pending list
failed as stale and is gone, but static IR drop rose to 2.23% (VDD) and
2.25% (VSS) against the 2.1% share; the route repair laid a crossbar net
again 52.8 ps slower, and setup missed by 41.5 ps into queue 1's write
data; three partition pins stood at up to 164.4 ps against the views'
150 ps behind repeaters of the ECO's own slew repair; and hold in shift
missed by 2.5 ps at the write pointers' synchronizers and by 0.9 ps at
a queue macro's write enable. Flat timing finds
no pin over its slew limit (T19: 111) and no longer misses on the
request wires, and fails on the same setup path, on those synchronizers
in shift, and by 1.8 ps of hold at a queue macro's write data where
sign-off reads +12.9 ps. Each of these has its change in the flow above
and its row in the pending list. T21 carried the first two fixes and was
stopped in its ECO route.

T22 carries all of them, built from synthesis at `f0d883d` and
`3e57c00` and finished at `eefb1c1`, whose route repair starts with a
slew step on the ECO route's extraction (runs/closure_run5.rst). It
ends in SIGNOFF FAIL in its run (24 passed; failed: routing, slack,
electrical, record; open: ir): setup is met at the slow corner
(+9.8 ps, the `req_ready` tool row aside), hold in func and shift at the
fast corner (+11.8 ps, the request-input tool row aside), and no pin is
over its slew limit, so three rows left the pending list; what fails is
VDD's static IR drop (2.23% against 2.1%; VSS passes) and two router
violations that the route repair left after its 30 passes; the record
check fails on the cell area (3,665.4 um2 against T19's 3,529.6) and on
the 112 excepted endpoints that the new shift exceptions add. Flat timing
fails by 4.8 ps of hold at queue 3's write data, where sign-off reads
the partition's view, whose clock-to-output arcs lie up to 20.9 ps
above the partition's earliest path, and by 5.5 ps of setup on the
request inputs, which the flow's repairs count from the `p_clk` pin as
sign-off does, about 110 ps more than the specification gives them.
T23, started from T22's route, derates the partitions' arcs early in the
ECO's fast sessions and pads the slot commands that then miss
(`41ac3a6`), and gives the route repair a second round (`f703d5e`); it
was stopped in its ECO route for T24. T24 builds the top again from
synthesis at `ef683b4` with all of these and two more: the flow's stages
read `flow/sam_top/flow.sdc`, which counts the request inputs' setup
budget from the port registers, as the specification does (`4cfa325`),
and the tree stage moves each clock tree buffer to the nearest M5 strap
pair and sets them apart (`ef683b4`), since T22's worst VDD node lay at
eight BUFx12f of one gated clock within 2 by 3 um. The project's grid
estimate, which now gives tree buffers their power, finds that node on
T22's tree (3.15%) and none there on a trial tree with the change
(2.48%, worst at queue 10's macro, which sign-off read at 2.02% on T22).
T24 reached its route (no overflow, 7 router violations after 30 passes,
-53.9 ps on the route's extraction before the ECO; runs/closure_run5.rst,
section 5) and was never finished; since `700e003` the ECO's fast shift
session pads the slot commands as well, after T24's read -6.3 ps of hold
at queue 7's write data on its derated estimate. T25 carries all of these
on the current RTL.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that made it. Run records are in `runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock, slow corner | 941 ps | sam_port R11 and R12 +5.5 ps (sign-off); sam_top T19: every register and macro endpoint met in sign-off at the slow corner (+9.8 ps), the `req_ready` outputs, counted from the clock pin, aside (tool row, -135.3 ps); T20 -41.5 ps into queue 1's write data after its route repair (`req_ready` -147.6 ps); T22 +9.8 ps (`req_ready` -134.0 ps); on the current RTL, sam_port R15 +7.6 ps at `slot_cmd[185]`, +10.2 ps at the registers (sign-off) | R11 and T19 sign-off, clean run at 6682617; R12 and T20 sign-off (368f3ea); T22 sign-off (eefb1c1); R15 sign-off in its run (fb23baf) |
| arbitration loop | 941 ps | T19 +9.8 ps in sign-off (`u_port6`'s slot valid into queue 0's macro); T20 -41.5 ps (`u_port6`'s slot valid into queue 1's macro), +11.2 ps before its route repair laid one crossbar net again; T22 +9.8 ps in sign-off (`u_port0` into queue 9's macro); its route, as T18's, read -56.2 ps before the ECO and +9.0 ps in the ECO's estimate after 159 threshold swaps; T17 -31.1 ps after its ECO route | T19 sign-off; T18; T20 and T22 sign-off |
| throughput | at least 7.95 bursts per cycle | 8.0007 | bench workload in R9's sign-off |
| port rate | one burst per cycle per port | 1.0000 on every port_rate pattern | bench port_rate in R9's sign-off |
| first burst | at most 13 core cycles | 10, requests to drained queues included | bench latency in R9's sign-off |
| placed cells | about 208,000 | 201,030 placed (8 x 21,973 + 25,246, release run); 210,302 after the tree, repair and the ECO (check-targets, T19 as T18) | R9 and T15 placement; T19 |
| top's own cells | planned 16,000 | 25,246 placed (T15); 26,998 on T19's finished layout (sign-off's count) | T15 placement; T19 |
| outline | 2:1, long edge south, at most 103,859 um2 | 455.76 x 227.88 um (103,858.59 um2), 2.000:1 | every top since T4 |
| partition outline | at most 6,654 um2 | 99.36 x 66.96 um (6,653.15 um2) | R9 sign-off |
| partition start utilization | 58% | 57.5% of the core at the floorplan (58.0% at the freeze) | R9 |
| channels between partitions | at most 12 um | 11.664 um | every top since T4 |
| SLVT share | at most 28% | 7.2% in the partition (1,648 of 22,913, R11); 7.2% block-wide (15,093 of 210,302, T19) | check-targets, clean run |
| core_clk insertion, skew | 590 ps, 100 ps | T19, slow corner: 222.4 to 495.9 ps, skew 80.9 ps (fast 54.1 ps), pass; T20 234.0 to 500.3 ps, skew 83.7 ps, pass; T22 222.5 to 489.9 ps, skew 79.2 ps, pass; R11 and R12 alone 167.3 to 263.4 ps, skew 68.4 ps | clock-report, T19, T20 and T22 |
| cfg_clk, p_clk, mem_clk trees | 700; 590 and 100; 350 and 80 ps | T19, slow corner: cfg_clk 455.2 to 549.3 ps, pass; p_clk skew 29.1 ps, pass (p_clk0 196.5 to 255.1 ps); mem_clk 201.7 to 299.4 ps, skew 65.6 ps, pass | clock-report, T19 |
| static IR drop | 2.5% (0.4% partition, 2.1% top) | sam_port R11 and R12 0.343% (2.4 mV); sam_top T19 1.92% (13.5 mV, VSS; VDD 1.90%), pass, estimate; T20 2.25% (15.8 mV, VSS; VDD 2.23%), fail, with both extra M6 straps out of the outer pin channels; T22 2.23% (15.6 mV, VDD), fail, VSS passing, with one strap out per channel; on the current RTL, sam_port R15 0.258% (1.8 mV, VSS; VDD 0.241%), pass | R11 and T19 sign-off; T20 and T22 sign-off; R15 sign-off in its run (fb23baf) |
| idle power | at most 15% of full load | 14.1% (14.22 of 100.67 mW, standard cells, typical corner), pass; T20 14.0% (14.10 of 100.93 mW); T22 13.8% (13.93 of 100.73 mW) | idle-power on T19, T20 and T22 |
| routing layers | partition M1 to M5, top M1 to M7 | partition R11 routed clean on M2 to M5; top on M2 to M7, with 5 router violations after the route stage and 2 after the ECO's route (30 passes), one of them a short on M6 at queue 12's macro pins; the route repair left 1, an M4 spacing violation there, and no short; LVS and DRC pass (T19); T20: 12 after the route stage, 2 after the ECO's route, none after the route repair, LVS and DRC pass; T22: 12, 10 and 2, LVS passes | R11, T19 (clean run, 6682617); T20 (368f3ea); T22 (eefb1c1) |
| mutants | 26 of 30, 14 of 20 (top); 85% (partition) | partition 26 of 30 (86.7%), control 20 of 20 (R11); top 30 of 30 (100%), control 19 of 20 (95%) (T19); on the current RTL, partition R15 26 of 30, control 20 of 20; top passes in `make function-sam_top`, one survivor of the change listed below | R11 and T19 sign-off; R15 sign-off in its run; function-sam_top at 42b649e |
| CI (`.ci/run`) | about 20 minutes | 13.9 minutes (832 s) on a clean clone of 56fb5fd on a new machine, empty HOME and no other environment but PATH, FLOW_HOME and PYTHON_EXE, passed, beside the partition's flow at a lower priority; 11.6 minutes (696 s) on a clean clone of cba91a4, empty HOME, passed, with the reset crossing run and beside T25's route at a lower priority; 8.5 minutes (508 s) on 0f017b3; 11 minutes (652 s) on 420e7f2, beside the release run's `--release` judgement; 23 minutes on 6682617 | 56fb5fd; cba91a4; 0f017b3; 420e7f2 |
| coverage | 90% lines and branches | partition 100%, top 100% lines and branches; on the current RTL, R15 and `make function-sam_top` pass | R11 and T19 sign-off; R15 sign-off in its run; function-sam_top at 42b649e |

Known weaknesses, each found by a run or a check and not yet mended:

- The read sides of the port FIFOs and queues take an asynchronously
  asserted reset through one register on their own clock (`8de8389`).
  That register samples a signal that can fall anywhere in the cycle, and
  it has about one cycle to resolve before the read enable uses it, where
  the block's other synchronizers have two stages. A second stage would
  let the write side's reset cross the pointer synchronizer before reads
  stop. No run models a metastable sample.
- The reset crossing run (`make reset-crossing`) models the registers
  behind the split's read enable, the channels' read strobes and the
  queue macros' read enables. It does not model the depth shadow or the
  register file's holding registers, whose enables are expressions with
  no net to observe, nor a reset that falls just after an edge. On the
  current RTL it finds no enable that changes between edges, so it can
  show only that the change holds, not that every crossing is gone.
- The top's mutant run on the current RTL (`make function-sam_top`)
  passes, and one mutant of the change survives: `load_allowed` of the
  depth bridge stuck at 1. The register file cannot change the depths
  while `core_rst_n` holds `cfg_clk` stopped, so the shadow loads the same
  values with or without the enable, and no test at the ports can tell
  them apart.
- R15 meets hold in shift at the fast corner by 2.3 ps at `release_valid[1]`
  from `slot_grant[1]`, where the flow's extraction reads +6.8 ps, so the
  ECO's input pads (5 ps margin) were not added; R14 missed there by
  2.5 ps.

- The crossbar's loop from a partition's slot valid through the arbiter,
  a column and the pair merge into a queue macro's write data ran 291 ps
  over the plan's estimate on T12, mostly on M2 and M3 and on long
  unrepeated wires (runs/sam_top_crossbar.rst). Layer assignment by slack
  moves it onto M6 and M7, and repair at global route meets it on the
  router's estimate, but T15r still reads -71.9 ps once routed and
  extracted, and only the ECO's 127 threshold swaps take it to +5.7 ps
  (T16). The tree's levels are still placed by the placer rather than at
  the plan's positions.
- The interface specification (section 6) says that each port takes one
  burst per `core_clk` cycle while its FIFO holds a request, with no
  condition on how its bursts spread over the channels. One channel's slot
  loads at most every second cycle, so a port that sends each burst to one
  channel with probability one half measured 0.934 to 0.951 bursts per
  cycle in a simulation outside the bench, and no order of refills can
  change that (doc/design_review.rst, C4). The bench's port_rate run, whose
  heaviest channel takes 5 of 12 bursts, measures 1.0000 since the refill
  offer change (plan, section 10.1). Either the specification's sentence
  takes a condition on the channel shares, or a slot must reload in its
  grant cycle, which the plan ruled out for timing.
- Four of the partition's mutants survive the bench (26 of 30, which
  meets the 85% bar). Two change only the refill order between one port's
  channels, which the specification leaves free, one captures the same
  stable command half a cycle early, and one writes hash row 6 when the
  unused row 14 is written (the register file refuses rows above 10 and
  never passes them on). Traces of every channel output and `req_ready`
  in all twelve runs were identical with and without each of them, apart
  from the order of different ports' commands on one channel.
- The partition's ECO stage is off: on R8 its route of 82 changed nets
  stopped at its pass bound with 60 violations and took setup from +8.1 to
  -6.0 ps, where R7e had routed 86 changed nets clean.
- The request inputs' hold is met where the specification counts it, at
  the port registers inside the partitions, so the flow leaves them out
  of hold repair from the tree stage on (`hold_skip_inputs`). In shift
  the data inputs count from a quarter period after the `scan_clk` edge,
  the earliest that a tester driving at mid-cycle changes them (before
  T18 the constraints gave 0, a tester driving on the edge, and the
  request inputs missed shift hold by 55.3 ps on T17).
- The top's long request wires into the partitions are under-repeated,
  and nothing but flat timing sees it. On T19 a BUFx6f at the top drives
  46.5 fF of wire to `u_port5/req_addr[18]`, where the edge arrives
  235.9 ps later with 713 ps of slew, and the partition's first hold
  buffer then takes 127.7 ps; flat timing reads -57.0 ps of setup at the
  slow corner there, where sign-off, timing the partition by its Liberty
  view, meets setup (T16: -74.2 ps, same cause). The view's input arcs
  assume a BUFx2 at the pin and its input pins carry no slew limit, and
  the cells' 320 ps limit is held at the drivers' outputs, whose slew is
  small, so neither the top's repair nor either level's sign-off sees
  the slew: 111 of the 936 partition input pins are over 320 ps at the
  slow corner (runs/closure_run3.rst, section 5.4). On T20, built with the
  views' 150 ps limit, the route leaves none of the 920 partition input
  pins over 320 ps and 9 over 150 ps (176.6 ps at `u_port7/req_addr[5]`,
  behind 108 um of M3 from a BUFx24), which the ECO now buffers at the
  pin (runs/closure_run4.rst, section 3.2). On the finished T20 flat
  timing finds no pin over its slew limit and no miss on these wires;
  three pins stood over the views' 150 ps behind repeaters that the
  ECO's own slew repair had placed, which the ECO's pin step now
  precedes.
- Flat timing and sign-off differ by 14.7 ps of hold at queue 15's write
  data on T20 (-1.8 ps flat, +12.9 ps in sign-off), on a path launched
  inside `u_port3`: the partition's Liberty view has one
  clock-to-output arc per pin, 217.2 ps for `slot_cmd[781]` at 11.5 fF at
  the fast corner, where the partition's own timing without derates
  gives 205.8 ps on its latest path and 196.7 ps on its earliest, and
  the top times hold through that arc; over all 805 such outputs the
  arcs lie 18.9 ps (median) above the earliest path at the fast corner
  (`scripts/view_arcs.tcl`). The top's hold repair, which times the
  partition by that view, does not see the difference: T22 misses by
  4.8 ps in flat timing at ten write data pins of queue 3's macro. Since
  `41ac3a6` the ECO's fast sessions derate the partitions' arcs early by
  0.85 and pad the slot commands that then miss; T23 is the first run
  with it.
- The flow's repairs count the request inputs' 420 ps from the `p_clk`
  pin, as sign-off does, where the specification and flat timing count
  from the port registers inside the partitions, about 110 ps later at
  the slow corner; nothing repairs these wires to the specification's
  budget, and T22 misses setup by 5.5 ps in flat timing at `u_port3`'s
  FIFO entry gates from `p3_req_valid`, behind a BUFx2 port buffer that
  drives 17.2 fF (runs/closure_run5.rst, section 2.2). Since `4cfa325`
  the flow's constraints file counts them as the specification does, and
  T24's route, before its ECO, reads +19.7 ps or more on them in flat
  timing; sign-off has not yet judged a top built with it.
- The route repair stage lays the nets around the ECO route's last
  violations again, and on T20 one crossbar net came back 52.8 ps slower
  (setup -41.5 ps); it now keeps the wires of every net under 60 ps of
  setup slack, and T22 met setup after it (+9.8 ps); nothing after it
  mends setup. T22's repair left two violations after its 30 passes,
  which fail sign-off's routing check; a second round is in the flow
  since `f703d5e` and unjudged.
- The route repair stops when its detailed route meets a pin without an
  access point (DRT-1231), where the ECO route starts a new session: T30's
  repair stopped so in its first pass, on `ch9_cmd_data[2]$_DFFE_PP_/SE`,
  and T30 was not finished.
- The ECO's slow session judges the nets it adds on placement estimates,
  and the ECO route can lay them far longer: on T30 the repeater net of
  `cfg_hash_row[2]`, whose pins lie within 76 by 17 um, was routed
  220.7 um long round the queue cluster, and that path, which had slack
  after the route stage, read -167.9 ps after the ECO route's threshold
  swaps.
- The top's detailed route spends most of its time at a few spots, with
  one worker busy: on T28 its fourteenth to sixteenth passes took about
  9.5 minutes each and stayed at 69 violations, about half of them on M7
  over `u_port2`, where the queue cluster's strap pairs leave the
  detailed router 14 of every 53 M7 tracks and the global router counted
  about 20, and the rest at the queue macros' pin edges on M4 and M6.
  Since `4f1a3bf` the top's global route holds back 37% of M7, and
  T29's route left none there, 5 in all after its 17 passes, in half
  T28's time; nothing yet answers the pin edges, where every top route
  since T14 has kept violations. The ECO's route and the route repair
  route their nets globally with no layer held back, as before.
- The cluster's power grid and the crossbar's routing at the outer pin
  channels pull against each other: T19 kept the extra M6 pairs across
  the channels and ended with one router violation there; T20 left both
  straps out, routed clean and missed the top's IR share (2.23% and
  2.25%); the flow now leaves one strap out, estimated at 2.06% and 1.99%
  on T20's placement, with half of T20's tracks given back, and T22
  built with it reads 2.23% on VDD in sign-off (VSS passes), worst at
  two clock buffers of queue group 0's gated clock in the west pin
  channel. The project's grid estimate does not rank grids as sign-off
  does: on T22's finished database, with the timer's default activity,
  it reads 2.46% on VDD. Its worst node was a tree buffer only once the
  estimate gave tree buffers their power (`3c913bd`): T22's tree set
  eight BUFx12f of one gated clock within 2 by 3 um in the west pin
  channel, which the tree stage now spreads along the M5 strap pairs
  (`ef683b4`), unjudged by sign-off.
- Flat timing in shift misses hold by 2.1 ps at the slow corner inside a
  partition, at `u_enable.u_up_sync`'s first stage, which the partition's
  own shift exceptions do not name, and by 30.8 ps at the fast corner on
  `scan_out[34]`, where sign-off's output hold passes by 2.9 ps: flat
  timing counts from the mean over every register, the partitions'
  included, which lies 33.8 ps after the top's own (T19).
- On T17 the channel credit inputs missed setup by 111.8 ps, because the
  ECO's `shift_fast` session had buffered their nets (four hold buffers
  each, `shift_hold_inputs`) for a shift hold count from an earliest
  arrival of 0. T18 removes both, and meets setup (runs/closure_run2.rst).
- In shift mode every clock is scan_clk, and the functional crossings
  became paths inside one clock that missed hold through their different
  trees. Shift-only exceptions now remove their hold checks, and
  `scripts/check_shift_exceptions` proves on the final netlists that every
  endpoint named captures its scan input while scan_en is 1. A capture
  cycle with scan_en at 0 is not timed in any mode. Functional inputs keep
  their hold check in shift, because sign-off requires it of a clocked
  port. The ECO's shift sessions buffer only the nets of the scan ports,
  and pad scan data pins that miss in front of the pin (4 pins on T17 and
  T18). They see no functional path, and on T18 the `shift_fast` session
  estimated one at -1.6 ps (a queue group's `grant_enable` into queue 8's
  write enable at the fast corner). Every shift session moves scan_en's case analysis
  from the port to the scan flops' SE pins, so the registers behind the
  clock gates are timed; on T17 the scan inputs' first registers meet
  shift hold, where T16 missed by 133.8 ps at `scan_in[33]`.
- A queue group's clock keeps running while a stopped channel holds
  commands in its queue, because the gate now waits for each queue's write
  side to see it empty (plan, section 10.3). The idle power target assumes
  empty queues and is met, but no check measures the gate closing except
  the latency run's lower bound.
- The top's detailed route took 127 minutes on T18 at ten threads (173
  on T17 at eight) and needed its bound of 30 passes, ending at 5
  violations. The ECO's route of 280 changed nets (T17: 521) took 87
  minutes and its 30 passes too, and left 2 violations at queue 12's
  macro pins, one of them a short on M6 that LVS finds. Its global route
  counts only its own nets' demand and lays them over the crossbar's M6
  and M7 tracks. Neither met a DRT-1231 stop (T20's did; the retry now
  runs in a new session). The route repair stage
  (`5_eco_fix.tcl`) laid the 58 nets within 2 um of those two violations
  again, in 37 minutes, and left one spacing violation on M4 two pins higher and no short (T19). Every one of the 18 M6
  tracks across queue 12's pin edge at that height carries a crossbar
  wire east to queues 12 to 15, beside an extra M6 power pair over the
  cluster, so the corner stays tight until the floorplan or the grid
  changes (runs/closure_run3.rst, section 1.4).
- Threshold swaps on the routed and extracted wires now run in a session
  of their own after the ECO's route (`5_eco_swap.tcl`). On T16 they were
  tried inside the route session and destroyed the wires of the swapped
  cells' nets, because `repair_timing` takes its parasitics from the
  detailed route when every net is routed; the session holds that check
  at 0 while it repairs and stops if any net loses its wires. On T18 it
  found nothing to swap.

Cell counts leave out taps and fill. The top's own count is over its plan
mostly because of 1,549 tie cells on the queue macros' constant pins and the
repair, hold and clock buffers. The placed total is 2.8% under the
estimate and the final total 2.9% over it; both are reported as they are.

## Release 1.0

Release 1.0 is commit `c5150aa` (tag `v1.0`), the record of the clean
run at `6682617` (runs/closure_run3.rst), and its layouts are R11 and
T19. The run is one
`make signoff` from a fresh clone into an empty build folder, stopped
once during the top's sign-off and started again in the same clone at
`fcd5f4a` (records only; no stage was rebuilt). Its verdicts, from the
project's root:

| level | `--record` | `--release` |
|---|---|---|
| `sam_port` (R11) | SIGNOFF PASS, 27 passed | SIGNOFF PASS, 28 passed |
| `sam_top` (T19) | SIGNOFF OPEN, 27 passed; open: slack, routing | SIGNOFF FAIL, 28 passed; failed: slack, routing (the open rows) |

The top's open rows are the command's two tool rows (`req_ready` and
request-input hold in func, each with flat timing standing in) and the
routing rules row (one M4 spacing violation at queue 12's macro pins);
`--release` allows nothing open, so it fails on them. The project's own
flat timing fails too (`signoff/pending`, row `flat_timing`). **The
design is not signed off.** The block user gets the RTL and bench, the
constraints of both modes, the flow that rebuilds both layouts with
`make signoff`, the views that `make views` writes from them (listed
below; built and read back on R11 and T19 in the run's folder), the pin
file, the integration notes (`doc/integration.rst`) and the list of open
items (`signoff/pending`).

## RTL freeze

The RTL was frozen at commit `8f899fc` and has changed since only for a
reason from a report, a review or a failing test, each recorded in plan
section 10; the latest change is `8de8389` (reset crossings, section
10.4). All bench runs reach 100% of lines and branches at both levels on
the current RTL (R15's sign-off and `make function-sam_top`), and CI
keeps that check. The frozen RTL gives a
partition of 99.36 x 66.96 um (6,653.15 um2) at 58% starting utilization
and a die of 455.76 x 227.88 um (103,858.59 um2) with 11.664 um channels.
A later RTL change needs a reason from a report, a review or a failing test,
recorded with the change (`doc/plan.rst`, section 10).

## Tools

The project needs the machine's installed tools, used where they lie:

- `signoff`, the sign-off command, which judges both levels (only SIGNOFF PASS
  is signed off);
- OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog 13,
  KLayout, GNU make;
- the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs, is

    .ci/run

It calls `make ci`, which took 19.2 minutes on a clean clone with four flow
threads and two sign-off jobs: the function checks of `signoff` (lock,
design, bench, coverage and mutants of `sam_top`; lock, design, bench and
coverage of `sam_port`), the partition's flow through placement with the
project's checks of the placed database (constraints that match nothing,
unconstrained endpoints, illegal macros, unconnected supplies, the floorplan
and scan rules, and the floorplan check's failure on a bad input),
`signoff run --early` on the placed partition and the synthesized top, and
the bench's reset crossing run (`make reset-crossing`). That run asserts
each reset a few picoseconds before a capturing edge while a port FIFO or
a queue is read, and lets every register whose load enable the reset
changed between its fall and the edge take the old and the new value in
random mixes, by deposits from a wrapper of the bench
(`tests/cases/reset_crossing_tb.sv`), since no run of the bench itself may
reach into the design. It checks that no request is mixed, repeated or
lost and no command repeated or unrequested. `make reset-crossing-fails`
shows it failing on the RTL before `8de8389`.

The flow runs by level and stage, and the top is built and finished on
the partition's final views (`views_6_final`):

    make route-sam_port eco-sam_port finish-sam_port abstract-sam_port
    make route-sam_top eco-sam_top finish-sam_top
    make signoff

The partition's route is bounded at twelve passes and would keep what
violations remain (`ROUTE_PASSES_sam_port`, `ROUTE_KEEP_VIOLATIONS_sam_port`);
R6 to R9 routed clean. At the top, global routing gives the tenth of
nets with the least slack the upper layers first (resistance-aware layer
assignment), and setup and slew are repaired there with margins for what
extraction adds. The top's global route holds back 37% of M7 and a tenth
of M3 to M6 (`route_adjustments`), since the queue cluster's M7 strap
pairs leave the detailed router fewer tracks over the cluster's columns
than the global router counts (`scripts/track_demand.py`). The top's detailed route, the ECO's route and the route repair's
first round are bounded at seventeen passes each and keep what is left
(`ROUTE_PASSES_sam_top`; with thirty, a build of both levels took about
eight hours), and the ECO's route lays the
nets named in the route's last violation report again with the nets that
the ECO changed. The ECO stage is the top's closing stage: hold at the fast
corner, slew and threshold swaps for setup at the slow corner on extracted
wires, and in shift buffers on the nets of the scan ports only, with pads
in front of scan data pins that still miss (`ECO_CORNERS_sam_top`). After
the route of the changed nets, a last session swaps threshold twins for
setup at the slow corner on the routed and extracted wires
(`flow/stages/5_eco_swap.tcl`); a swap keeps the cell's outline and pins,
the session checks that no net lost its wires, and it writes the database
without extracting, which would drop the router's patches. A route repair
stage follows the ECO at both levels (`flow/stages/5_eco_fix.tcl`,
`5_fix.odb`): where the ECO's route left violations, it destroys the
wires of every net named in them or with a pin within 2 um of one and
routes them again, but keeps the wires of nets under 60 ps of setup
slack on the ECO route's extraction unless every net of a violation is
that critical, and extracts and times the result for its log; with none
left it copies the database. The top's request inputs are left out of hold
repair from the tree stage on (`hold_skip_inputs` in
`flow/sam_top/setup.tcl`), so the route lays and repeats their wires
without hold buffers, and the ECO's route of the changed nets uses the
route stage's resistance-aware layer assignment. Every shift session
moves scan_en's case analysis from the port to the scan flops' SE pins
and the partitions' pins, so that the registers behind clock gates are
timed in shift too. The partition pads its output ports
in its shift hold session instead. Its ECO is off
(`ECO_REPAIR_sam_port = 0`), because its route of the changed nets left
60 violations on R8 (runs/sam_port_route.rst); `ECO_REPAIR=1` turns it on.

`make signoff` takes both levels to GDS, runs `signoff` on each (the
partition's beside the top's flow), and then the project's own checks: `clock-report-BLOCK` (insertion, skew and gate-enable
slack by branch), `check-targets-BLOCK` (utilization, SLVT share),
`idle-power` (idle against full-load standard-cell power, from the bench's
idle window), `flat-timing` (both levels' final netlists and SPEF in one
session a mode and corner) and `scan-shift` (a shift through every chain of
the final netlists). The clock report, idle power, flat timing and scan
shift checks each have a `-fails` target that shows them failing on a bad
input. `THREADS` (default 4) pins the thread count, `THREADS_sam_port`
and `THREADS_sam_top` pin one level's, and a
stage is rebuilt only when the content of its inputs changes. `ORT_DEPTH` is
the partition's parameter default (64) and may be overridden with
`BUILD=build/ortNN` for a trial. `make reset-xsim` runs the four-state reset
simulation in Icarus. `scripts/ir_grid_estimate.tcl` draws a top grid
script again on a placed top and estimates its static IR drop with
OpenROAD's solver (usage in its header), to judge a grid change before
the top is built again; sign-off's analysis decides.
`scripts/view_arcs.tcl` compares the partition view's clock-to-output
arcs with the partition's own earliest and latest paths (usage in its
header).

## Hand-off views

`make views` writes the views of both levels from their final databases
(`6_final.*`, after the ECO stage) to `build/views/<level>/`, for
`sam_port` and `sam_top`, and then reads each of them back in fresh
sessions. What they hold and how they are read is described in
`doc/integration.rst`, section 8.

| view | path |
|---|---|
| GDS | `build/views/<level>/<level>.gds` |
| abstract LEF | `build/views/<level>/<level>.lef` |
| Liberty, slow, typical and fast corners | `build/views/<level>/<level>_<corner>.lib` |
| netlist | `build/views/<level>/<level>.v` |
| SPEF, each corner | `build/views/<level>/<level>_<corner>.spef` |
| SDC, func and shift modes | `build/views/<level>/<level>_<mode>.sdc` |
| pin file | `build/views/sam_top/sam_top.pins`, from `flow/sam_top/sam_top.pins` |
| trunk latency and skew report | `build/views/sam_top/sam_top_clocks_func_<corner>.rpt`, slow and fast |
| read-back records | `build/views/<level>/read_*.log` |

`make views-sam_port` and `make views-sam_top` build one level. The top's
floorplan places its pins from the committed pin file, which `make
pin-file` regenerates, and `make check-pins` compares the final layout's
pins with it (`check-pins-fails` shows it failing on a bad input).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers for synchronizers, clock gates and muxes, the queue RAM |
| `rtl/macros/` | the project's behavioral model of `fakeregfile_64x64` |
| `tb/` | self-checking top-level testbench, reference model and scoreboard |
| `constraints/` | one SDC per level, the mode from `SIGNOFF_MODE` |
| `flow/` | the Tcl flow library: synthesis, stages, and setup, floorplan, grid and clock files per level |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/`, `tests/cases/` | the project's own checks and their inputs |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table, run records and pictures |
