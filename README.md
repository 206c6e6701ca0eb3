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

![Routed top, run T8](runs/sam_top_route.png)

The picture is the routed top of run T8 (eight partitions in two rows, the
queue cluster at the band's centre), built on the partition's clock-tree
views.

**Status: not signed off.** Both levels are placed and clocked at full size
with scan. The top routes with no violations (run T8), on the partition's
clock-tree views. The partition's detailed routing on M2 to M5 has missed a
clean result in three attempts: the third fell from 13,523 violations to 180
in eight passes and stalled in one patch of stacked clock buffers
(runs/sam_port_route.rst). A bounded route that keeps its violations was
running when this landed, to take the partition to GDS all the same, so
neither level has a GDS or a final netlist yet, and no whole `signoff` run
has been made. After the top's tree the slow
corner misses only on the eight `p<i>_req_ready` outputs, by up to 141 ps,
whose launching register sits inside the partition (runs/sam_top_cts.rst).
Every check that has not passed stands in `signoff/pending` with its figure
and reason. The function checks (design, bench, coverage, mutants) and the
early constraint checks pass at both levels.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that made it. Run records are in `runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock, slow corner | 941 ps | placement: sam_port -0.6 ps (R3d), sam_top -7.4 ps (T8); after the trees sam_port -6.1 ps, sam_top -141.1 ps, all on the eight `p<i>_req_ready` outputs | R3d, T8 |
| arbitration loop | 941 ps | +19.3 ps at placement | T4 at 930442f |
| throughput | at least 7.95 bursts per cycle | 7.9976 | bench workload, signoff function run at 0ae3f9d |
| first burst | at most 13 core cycles | 10 | bench latency, signoff function run at 0ae3f9d |
| placed cells | about 208,000 | 202,241 (8 x 22,122 + 25,265) at ORT_DEPTH 64; 214,552 after the clock trees and hold repair | R3d, T8 |
| top's own cells | planned 16,000 | 25,265 placed | T8 |
| outline | 2:1, long edge south | 455.76 x 227.88 um, 2.000:1 | T4 |
| partition start utilization | 58% | 58% at the floorplan (99.36 x 66.96 um) | P11 |
| channels between partitions | at most 12 um | 11.664 um | T4 |
| SLVT share | at most 28% | 2.0% (partition), 1.8% block-wide | P11 and T2 |
| core_clk insertion, skew | 590 ps, 100 ps | 214 to 526 ps, 78 ps (the cfg_clk divider counted in insertion, not skew) | T7 |
| cfg_clk, p_clk, mem_clk trees | 700; 590 and 100; 350 and 80 ps | 580; 275 and 16; 256 and 28 ps | T7 |
| static IR drop | 2.5% (0.4% partition, 2.1% top) | not run | |
| idle power | at most 15% of full load | 13.9% on the clock-tree databases, 15.2% on the placed ones (RTL activity of the bench's idle window); final databases not measured | scripts/activity at ec0c60b |
| routing layers | partition M1 to M5, top M1 to M7 | top routed clean on M2 to M7 (T8); partition at best 180 violations on M2 to M5 after eight passes, stalled | T8, R3d |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | signoff mutants run on the bench of this landing |
| CI (`.ci/run`) | about 20 minutes | 24.6 minutes on a clean clone with 4 placement threads and 2 sign-off jobs, passed | 1a3f067 |
| coverage | 90% lines and branches | pass | signoff function run at 0ae3f9d |

A latency case that no bench run covers: a queue that fills, has its
group's gate close and then drains wakes with a stale read-pointer
synchronizer, and the first request to it afterwards measured 14.07 and
14.41 ns on two seeds, which is 13 core cycles, the limit with no margin.

Cell counts leave out taps. The top's own count is over its plan mostly
because of 1,549 tie cells on the queue macros' constant pins and about 4,900
repair buffers, and the total is 2.8% under the estimate since the scan
chains' new order left fewer repair and hold buffers; both are reported as
they are.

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

It calls `make ci`, which took 24.6 minutes on a clean clone with four flow
threads and two sign-off jobs: the function checks of `signoff` (lock,
design, bench, coverage and mutants of `sam_top`; lock, design, bench and
coverage of `sam_port`), the partition's flow through placement with the
project's checks of the placed database (constraints that match nothing,
unconstrained endpoints, illegal macros, unconnected supplies, the floorplan
and scan rules, and the floorplan check's failure on a bad input), and
`signoff run --early` on the placed partition and the synthesized top.

The flow runs by level and stage, and the top is built on the partition's
clock-tree views (`views_4_cts`) and finished on its final views
(`views_6_final`):

    make route-sam_port eco-sam_port finish-sam_port abstract-sam_port
    make route-sam_top eco-sam_top finish-sam_top
    make signoff

`make signoff` takes both levels to GDS, runs `signoff` on each, and then the
project's own checks: `clock-report-BLOCK` (insertion, skew and gate-enable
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
| `doc/` | plan, interface specification, design review |
| `runs/` | run table, run records and pictures |
