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

![Placed top, placement density](runs/sam_top_place_density.png)

The picture is the placed top of run T4 (eight partitions in two rows, the
queue cluster at the band's centre).

**Status: not signed off.** Both levels are placed at the full size with scan
and meet the 941 ps period at placement within 47 ps. Both have clock trees;
after the top's tree the slow corner misses by up to 226.5 ps (runs/sam_top_cts.rst).
The partition's detailed routing on M2 to M5 has not converged in two
attempts (runs/sam_port_route.rst), and the top's was stopped in its third pass
at 1,957 violations, so neither level has a GDS, and no whole
`signoff` run has been made. Every check that has not passed stands in
`signoff/pending` with its figure and reason. The function checks (design,
bench, coverage, mutants) and the early constraint checks pass at both
levels.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that made it. Run records are in `runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock, slow corner | 941 ps | placement: sam_port -1.3 ps, sam_top -35.6 ps; after the top's tree -226.5 ps (scan_out and host-port budgets, cfg_clk hold buffers) | P11, T4, T5 |
| arbitration loop | 941 ps | +19.3 ps at placement | T4 at 930442f |
| throughput | at least 7.95 bursts per cycle | 7.9976 | bench workload, signoff function run at 0ae3f9d |
| first burst | at most 13 core cycles | 10 | bench latency, signoff function run at 0ae3f9d |
| placed cells | about 208,000 | 207,407 (8 x 22,763 + 25,303) at ORT_DEPTH 64 | P11, T4 |
| top's own cells | planned 16,000 | 25,303 placed, 20,113 synthesized | T4 |
| outline | 2:1, long edge south | 455.76 x 227.88 um, 2.000:1 | T4 |
| partition start utilization | 58% | 58% at the floorplan (99.36 x 66.96 um) | P11 |
| channels between partitions | at most 12 um | 11.664 um | T4 |
| SLVT share | at most 28% | 2.0% (partition), 1.8% block-wide | P11 and T2 |
| core_clk insertion, skew | 590 ps, 100 ps | 200 to 517 ps, 286 ps skew from the cfg_clk divider on a column tap (68 ps without it): missed | T5 |
| cfg_clk, p_clk, mem_clk trees | 700; 590 and 100; 350 and 80 ps | 581; 277 and 16; 261 and 37 ps | T5 |
| static IR drop | 2.5% (0.4% partition, 2.1% top) | not run | |
| idle power | at most 15% of full load | not measured: the bench has no idle window | |
| routing layers | partition M1 to M5, top M1 to M7 | held at placement by the floorplan check; partition not yet routed clean | P11, runs/sam_port_route.rst |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | signoff function run at 0ae3f9d |
| CI (`.ci/run`) | about 20 minutes | 15.5 minutes on a clean clone, passed | a4df011 |
| coverage | 90% lines and branches | pass | signoff function run at 0ae3f9d |

Cell counts leave out taps. The top's own count is over its plan mostly
because of 1,549 tie cells on the queue macros' constant pins and about 4,900
repair buffers; it is reported as it is.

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

It calls `make ci`, which took 15.5 minutes on a clean clone with three flow
threads and three sign-off jobs: the function checks of `signoff` (lock, design, bench,
coverage and mutants of `sam_top`; lock, design and bench of `sam_port`), the
partition's flow through placement with the project's checks of the placed
database (constraints that match nothing, unconstrained endpoints, illegal
macros, unconnected supplies, the floorplan and scan rules, and the floorplan
check's failure on a bad input), and `signoff run --early` on the placed
partition and the synthesized top.

The flow runs by level and stage:

    make synth-sam_port floorplan-sam_port place-sam_port cts-sam_port route-sam_port finish-sam_port
    make abstract-sam_port ABSTRACT_STAGE=6_final
    make place-sam_top ...

`THREADS` (default 4) pins the thread count, and a stage is rebuilt only when
the content of its inputs changes. `ORT_DEPTH` is the partition's parameter
default (64) and may be overridden with `BUILD=build/ortNN` for a trial.
Further checks: `make reset-xsim` (four-state reset simulation in Icarus),
`make clock-report-sam_port`, `make check-targets-sam_port`, and
`scripts/scan_shift_sim` for the scan chains.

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
