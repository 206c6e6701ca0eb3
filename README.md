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

![Routed top, run T16](runs/sam_top_route.png)

The picture is the finished top of run T16: eight partitions in two rows
around the queue cluster at the band's centre, with the crossbar's wires
on M6 and M7 between them and the denser power mesh over the cluster's
columns.

**Status: the partition is signed off, the top is not.** The latest pass
(runs/closure_pass.rst) judged both levels from the project's root with
the locked limits compared. Release 1.0, the last run from a fresh clone,
is described below and in runs/release_run.rst.

The partition R9 ends in SIGNOFF PASS, and `signoff run --release` on it
passes too (commit `cac3586`, the layout of the release run). Its last
open item, the mutant bar, is met at 26 of 30 since the bench checks that
`req_ready` stays low until a port FIFO reset's release has passed both
synchronizers. Setup passes at every corner (+4.6 ps at the slow one),
hold in func and shift (+4.7 ps at worst), slew, clocks, routing, DRC and
its 0.4% share of IR drop (0.345%).

The top T16 ends in SIGNOFF OPEN: every failure is on the pending list,
and 27 checks pass, among them LVS, IR drop (1.93% against its 2.1%
share), DRC in the 212 windows drawn, routing, the level below and the
top's mutants. T16 is the release run's routed top (T15r) taken through
a changed ECO stage. Setup now passes at every corner (+5.7 ps at the
slow one, where T15 missed by 37.0 ps on the crossbar). Two rows of the
pending list are limits of the command, whose mean clock arrival at the
top leaves the partitions' registers out: the `p<i>_req_ready` outputs
(-130.5 ps at the slow corner) and the request inputs' hold (-89.0 ps at
the fast corner, every miss a request input; every other endpoint meets
hold with +3.9 ps). Flat timing across both levels, which counts both
from the port registers as the specification does, stands in for them.
Three rows are open for real:

- In shift, `scan_in[33]`, `scan_in[32]` and `scan_in[9]` miss hold into
  their chains' first registers by up to 133.8 ps, 65.5 ps and 3.0 ps.
  The first two registers sit behind clock gates, which the flow's shift
  sessions do not time, because scan_en holds the gates' test enables at 1 and
  OpenSTA then passes no rising edge; sign-off times them.
- One mem_clk branch is under-driven by the route stage's tree: it gives
  `g_queue[5].u_queue.read_pointer[0]` 187.2 ps of clock-pin slew against
  60 ps, and one port register is 52.7 ps from the mean arrival against
  50 ps. T15 read the same figures after a different ECO route.
- Flat timing misses setup at the slow corner by 74.2 ps on the request
  inputs (T15: 185.8 ps). The ECO took the top's 2,650 hold buffers off
  them, but timed the merged nets on parasitics that no longer fitted
  them and left one repeater driving a wire of 372 ps. It also misses a
  fast-corner hold path by 1.8 ps, and shift hold inside the partitions
  and at the request inputs' D paths.

The ECO's route of its 1,818 changed nets left 427 router violations,
mostly cut spacing and shorts on V6 and M6 over the queue cluster, which
neither the routing check nor the DRC windows drawn by sign-off see (T15:
163). The request inputs' hold buffers belong out of the flow before
routing, so that the route stage lays and repeats those wires and the
ECO has nothing to remove; that change reruns both levels and is the
first item of the next pass.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that made it. Run records are in `runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock, slow corner | 941 ps | sam_port R9 +4.6 ps (sign-off); sam_top T16 +5.7 ps (sign-off, the crossbar into queue 13's macro); T15 -37.0 ps, T12 -212.4 ps | R9 sign-off at cac3586; T16 sign-off, closure pass |
| arbitration loop | 941 ps | T15r -71.9 ps routed and extracted; T16 +10.1 ps in the ECO's estimate after 127 threshold swaps, +5.7 ps in sign-off | T16, closure pass |
| throughput | at least 7.95 bursts per cycle | 8.0007 | bench workload in R9's sign-off |
| port rate | one burst per cycle per port | 1.0000 on every port_rate pattern | bench port_rate in R9's sign-off |
| first burst | at most 13 core cycles | 10, requests to drained queues included | bench latency in R9's sign-off |
| placed cells | about 208,000 | 201,030 placed (8 x 21,973 + 25,246); 210,661 after the tree, repair and T16's ECO (check-targets) | R9 and T15 placement, release run; T16 |
| top's own cells | planned 16,000 | 25,246 placed (T15); 27,357 on T16's finished layout | T15 placement; T16 |
| outline | 2:1, long edge south, at most 103,859 um2 | 455.76 x 227.88 um (103,858.59 um2), 2.000:1 | every top since T4 |
| partition outline | at most 6,654 um2 | 99.36 x 66.96 um (6,653.15 um2) | R9 sign-off |
| partition start utilization | 58% | 57.5% of the core at the floorplan (58.0% at the freeze) | R9 |
| channels between partitions | at most 12 um | 11.664 um | every top since T4 |
| SLVT share | at most 28% | 7.2% in the partition (1,657 of 22,913, R9); 7.1% block-wide (15,027 of 210,661, T16) | check-targets, release run and closure pass |
| core_clk insertion, skew | 590 ps, 100 ps | T16, slow corner: 222.3 to 499.0 ps, skew 76.5 ps (fast 48.9 ps), pass; R9 alone 167.7 to 263.8 ps, skew 68.2 ps | clock-report, closure pass and release run |
| cfg_clk, p_clk, mem_clk trees | 700; 590 and 100; 350 and 80 ps | T16, slow corner: cfg_clk 459.9 to 555.7 ps, pass; p_clk 181.2 to 287.9 ps, skew 29.4 ps, pass; mem_clk 176.8 to 338.1 ps, skew 134.2 ps, fails (one branch with 245.6 ps of slew into its leaf buffer, as on T15) | clock-report, closure pass |
| static IR drop | 2.5% (0.4% partition, 2.1% top) | sam_port R9 0.345% (2.41 mV); sam_top T16 1.93% on VDD (13.5 mV) and 1.92% on VSS, pass | R9 and T16 sign-off |
| idle power | at most 15% of full load | 14.2% (14.28 of 100.71 mW, standard cells, typical corner), pass | idle-power on T16 |
| routing layers | partition M1 to M5, top M1 to M7 | partition R9 routed clean on M2 to M5; top on M2 to M7, with 7 router violations after the route stage (T15r) and 427 after T16's ECO route (T15: 163) | R9, T15r, T16 |
| mutants | 26 of 30, 14 of 20 (top); 85% (partition) | partition 26 of 30 (86.7%), control 20 of 20; top 29 of 30 and 19 of 20 | R9 sign-off at cac3586, T16 sign-off |
| CI (`.ci/run`) | about 20 minutes | 17.5 minutes on a clean clone with 4 placement threads and 2 sign-off jobs, empty HOME, passed | 3f07bcc |
| coverage | 90% lines and branches | partition 100% (R9 sign-off); top pass (T16 sign-off) | R9 and T16 sign-off |

Known weaknesses, each found by a run or a check and not yet mended:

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
  the port registers inside the partitions, and the top's ECO takes off
  the 2,650 hold buffers that the earlier sessions put on them for
  sign-off's count from the `p_clk` pin. It does so after routing, so its
  route had 1,818 nets to lay again (427 violations left), and it timed
  the merged wires on parasitics that no longer fitted them, so one
  repeater drives a 372 ps wire and flat setup still misses by 74.2 ps.
  The hold sessions after the tree should leave these inputs out instead.
  In shift their D paths into the port registers now miss hold in flat
  timing (-55.5 ps at the boundary), where the func buffers had covered
  them.
- In shift mode every clock is scan_clk, and the functional crossings
  became paths inside one clock that missed hold through their different
  trees. Shift-only exceptions now remove their hold checks, and
  `scripts/check_shift_exceptions` proves on the final netlists that every
  endpoint named captures its scan input while scan_en is 1. A capture
  cycle with scan_en at 0 is not timed in any mode. Functional inputs keep
  their hold check in shift, because sign-off requires it of a clocked
  port. The ECO's shift sessions buffer only the nets of the scan ports and
  the channel credits, and pad scan data pins that miss in front of the
  pin (13 pins on T16). Three scan inputs still miss hold at their first
  register on T16 (`scan_in[33]` by 133.8 ps): two of the registers sit
  behind clock gates, which the flow's shift sessions leave untimed, because the
  gates' test enables are held at 1 there.
- A queue group's clock keeps running while a stopped channel holds
  commands in its queue, because the gate now waits for each queue's write
  side to see it empty (plan, section 10.3). The idle power target assumes
  empty queues and is met, but no check measures the gate closing except
  the latency run's lower bound.
- The top's detailed route took 135 minutes on T15 from about 24,000
  violations after its first pass, and left 7 after its bound of 30
  passes, all but one at queue 12's macro pins and merge level (T14 stopped
  at 2 in the same place). The ECO's route then left 163 violations on
  T15 (811 nets) and 427 on T16 (1,818 nets), because its global route
  counts only its own nets' demand and lays them over the crossbar's M6
  and M7 tracks. Neither sign-off's routing check nor the DRC windows it
  drew see them. The ECO's route stops once in each run with DRT-1231 on
  the same scan enable pin and starts again, which costs about 25 minutes.
- Threshold swaps on the routed database, tried after the ECO's route,
  destroyed the wires of the swapped cells' nets, so setup is mended only
  before that route.

Cell counts leave out taps and fill. The top's own count is over its plan
mostly because of 1,549 tie cells on the queue macros' constant pins and the
repair, hold and clock buffers. The placed total is 2.8% under the
estimate and the final total 2.9% over it; both are reported as they are.

## Release 1.0

Release 1.0 is the commit that records the release run (runs/release_run.rst),
built by `make signoff` from a fresh clone of `fc1724a`; the commits after it
change records, documents, the pending list and two Makefile targets that
the run found broken. It is not signed off: the partition is SIGNOFF OPEN on
the mutant bar alone, and the top is open on slack, clocks and the level below; `signoff run --release` was run on the partition (SIGNOFF FAIL, on the mutant bar) and not on the top in this pass. The block user
gets the RTL and bench, the constraints of both modes, the flow that rebuilds
both layouts with `make signoff`, the views that `make views` writes from
them (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC, the pin file
and the trunk report, listed below), the integration notes
(`doc/integration.rst`) and the list of open items (`signoff/pending`).

The closure pass after it (runs/closure_pass.rst) kept every stage of
the release run up to the top's routed database and changed the bench and
the top's ECO. Under the release bars the partition R9 now passes
(`signoff run --release`, SIGNOFF PASS), and the top T16 fails on its open
items, as every open item does under those bars (SIGNOFF FAIL, 28 passed; failed: slack and clocks, the pending rows above). The views
that `make views` writes now come from R9 and T16.

## RTL freeze

The RTL is frozen at commit `8f899fc`. All bench runs reach 100% of lines
and branches at both levels, and CI keeps that check. The frozen RTL gives a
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
and scan rules, and the floorplan check's failure on a bad input), and
`signoff run --early` on the placed partition and the synthesized top.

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
extraction adds. The top's detailed route is bounded at thirty passes and
keeps what is left (`ROUTE_PASSES_sam_top`), and the ECO's route lays the
nets named in the route's last violation report again with the nets that
the ECO changed. The ECO stage is the top's closing stage: hold at the fast
corner, slew and threshold swaps for setup at the slow corner on extracted
wires, and in shift buffers on the nets of the scan ports and the channel
credits only, with pads in front of scan data pins that still miss
(`ECO_CORNERS_sam_top`). The top's request inputs are left out of hold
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
input. `THREADS` (default 4) pins the thread count, and a
stage is rebuilt only when the content of its inputs changes. `ORT_DEPTH` is
the partition's parameter default (64) and may be overridden with
`BUILD=build/ortNN` for a trial. `make reset-xsim` runs the four-state reset
simulation in Icarus.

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
