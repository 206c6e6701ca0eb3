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

![Routed top, run T9](runs/sam_top_route.png)

The picture is the finished top of run T9: eight partitions in two rows
around the queue cluster at the band's centre, with the crossbar's wires
between them. It is built on the partition's clock-tree views and finished
on its final views.

**Status: not signed off.** Both levels have been taken to GDS at full size
and judged by `signoff` for the first time, and neither passes. The
partition's detailed routing on M2 to M5 has missed a clean result in four
attempts. The fourth (R4) gives the table's gated clock trees smaller
buffers and is bounded at four passes, so it keeps 614 router violations,
four fifths of them in the table's region (runs/sam_port_route.rst). The
top routes clean in 19 passes (T9). Sign-off's LVS found one short in T9
where the top had routed through a strip of the partition that its
clock-tree views left free; the views now cover the whole outline, and the
rebuilt top (T10) is LVS clean. The stages read extracted parasitics
back only since this pass, and the routed layouts miss timing on them: the
partition by 88.6 ps, the top by 111.7 ps (T9) and 84.7 ps (T10) at the slow corner, mostly on the
crossbar's paths into the queue macros (runs/sam_top_cts.rst, section 8).
The timing ECO does not run yet, because its incremental global route does
not end on a database read from disk. Every check that has not passed
stands in `signoff/pending` with its figure and reason. The function checks,
the scan shift simulation of both final netlists and the idle power target
pass. The pass is recorded in runs/first_pass.rst.

`signoff` cannot judge one budget as the specification states it: the top's
`p<i>_req_ready` outputs count from the mean clock arrival at the port
registers, which sit inside the partitions, and sign-off's mean arrival at
the top leaves hardened blocks out. That item stands in `signoff/pending` as
a limit of the command, and the project's flat timing across both levels,
which sees those registers, stands in for it.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that made it. Run records are in `runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock, slow corner | 941 ps | sign-off on the final layouts: sam_port -88.6 ps (204 endpoints), sam_top -111.7 ps (T9, 447 endpoints) and -84.7 ps (T10, 444 endpoints), -127.8 ps on the `req_ready` outputs (T10); flat timing across both levels -181.6 ps (north ports' request inputs into the partition FIFOs) | R4 signoff at 3bc72e3, T9 signoff and flat-timing at 5be3a52, T10 signoff checks at fba88d8 |
| arbitration loop | 941 ps | +19.3 ps at placement | T4 at 930442f |
| throughput | at least 7.95 bursts per cycle | 7.9976 | bench workload, signoff function run at 0ae3f9d |
| first burst | at most 13 core cycles | 10 | bench latency, signoff function run at 0ae3f9d |
| placed cells | about 208,000 | 202,308 placed (8 x 22,122 + 25,332) at ORT_DEPTH 64; 212,415 in the final layouts (8 x 22,877 + 29,399) | R4, T9 |
| top's own cells | planned 16,000 | 25,332 placed, 29,399 final | T9 |
| outline | 2:1, long edge south | 455.76 x 227.88 um, 2.000:1 | T4 |
| partition start utilization | 58% | 58% at the floorplan (99.36 x 66.96 um) | P11 |
| channels between partitions | at most 12 um | 11.664 um | T4 |
| SLVT share | at most 28% | 3.2% (partition), 3.4% block-wide, final layouts | check-targets at 4ed8326 |
| core_clk insertion, skew | 590 ps, 100 ps | final top, slow corner: 212 to 564 ps, skew 140.1 ps (T9) and 139.2 ps (T10), fails; fast corner 89.3 ps (T10) | clock-report at 4ed8326 (T9) and fba88d8 (T10) |
| cfg_clk, p_clk, mem_clk trees | 700; 590 and 100; 350 and 80 ps | final top, slow corner: 579; 279 and 23; 260 and 33 ps | T9, clock-report at 4ed8326 |
| static IR drop | 2.5% (0.4% partition, 2.1% top) | sam_port 0.69% (fails its 0.4% share); sam_top 6.9% (VDD) and 7.8% (VSS) at the queue cluster (fails its 2.1% share) | signoff at 3bc72e3 (sam_port) and 5be3a52 (sam_top) |
| idle power | at most 15% of full load | 13.3% on the final layouts (13.66 of 102.86 mW, RTL activity of the bench's idle window) | idle-power at 4ed8326 |
| routing layers | partition M1 to M5, top M1 to M7 | top routed clean on M2 to M7 (T9); partition 614 violations on M2 to M5 after a bounded four-pass route (R4) | T9, R4 |
| mutants | 26 of 30, 14 of 20 (top); 85% (partition) | top 27 of 30 and 19 of 20; partition 25 of 30 (83.3%, fails the 85% bar) | signoff at 0e3d26b (sam_port), CI at bf3a519 (sam_top) |
| CI (`.ci/run`) | about 20 minutes | 20.8 minutes on a clean clone with 4 placement threads and 2 sign-off jobs, passed | bf3a519 |
| coverage | 90% lines and branches | pass | signoff function run at 0ae3f9d |

Known weaknesses, each found by a run or a check and not yet mended:

- A queue that fills, has its group's gate close and then drains wakes with
  a stale read-pointer synchronizer, and the first request to it afterwards
  measured 14.07 and 14.41 ns on two seeds, which is 13 core cycles, the
  limit with no margin. No bench run covers it.
- Five of the partition's mutants survive the bench. Four change nothing
  that the specification bounds at the ports (refill order between
  channels, an entry gate's clock phase, a refused hash row), and one, in
  the enable's synchronizer, shows only when core_clk runs over 1.5 times
  slower than p_clk.
- In shift mode every clock is scan_clk, and the functional crossings
  (p_clk to core_clk in the partition, core_clk to mem_clk at the top) miss
  hold by up to 104 and 427 ps through their different trees. Their D
  inputs are not captured while scan_en is 1, but no exception says so yet.
- The top's core_clk skew is 140.1 ps on extracted wires (limit 100 ps),
  where placement estimates gave 78 ps, and its IR drop at the queue
  cluster is 6.9 and 7.8%.
- The partition's IR drop is 0.69% against its 0.4% share, since its M5
  straps were spread to 10.8 um to relieve routing.

Cell counts leave out taps and fill. The top's own count is over its plan
mostly because of 1,549 tie cells on the queue macros' constant pins and the
repair, hold and clock buffers. The placed total is 2.7% under the
estimate and the final total 2.1% over it; both are reported as they are.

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

It calls `make ci`, which took 20.8 minutes on a clean clone with four flow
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

The partition's route stops after four passes and keeps its violations
(`ROUTE_PASSES_sam_port`, `ROUTE_KEEP_VIOLATIONS_sam_port`), because it does
not route clean, and the ECO stage passes each routed database on unchanged
(`ECO_REPAIR=0`) until its reroute works.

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
