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

![Routed top, run T15](runs/sam_top_route.png)

The picture is the finished top of run T15, from the release run: eight
partitions in two rows around the queue cluster at the band's centre, with
the crossbar's wires on M6 and M7 between them and the denser power mesh
over the cluster's columns.

**Status: not signed off.** Neither level passes `signoff`. Release 1.0
comes from one `make signoff` run from a fresh clone (runs/release_run.rst),
whose partition is R9 and whose top is T15.

The partition R9 ends in SIGNOFF OPEN with one item left, the mutant bar
(25 of 30 against 26). Every other check passes with the locked limits
compared: setup at every corner (+4.6 ps at the slow one), hold in func and
shift (+4.7 ps at worst), slew, clocks, routing, DRC and its 0.4% share of
IR drop (0.345%). `req_ready`'s output hold in shift, which R8 missed by
6.6 ps, is met because the flow now pads output ports in front of their
port buffers in the shift hold session, where repair never buffers.

The top T15 ends in SIGNOFF FAIL in the release run's own folder, with slack, clocks and levels open, and three bookkeeping failures: two pending rows with nothing left under them (slew and IR, since removed) and `runs/signoff.csv`, which still holds T12's figures because the top was not judged again from the project's root with `--record` in this pass. Its hold in func now passes at every
corner, and so do slew and capacitance, the p_clk and cfg_clk trees and
core_clk's skew (78.1 ps at the slow corner, where T12 read 126.6 ps). The
crossbar misses setup at the slow corner by 37.0 ps on 30 endpoints (T12:
212.4 ps on 564), from a partition's slot valid through queue 9's arbiter
and the pair merge into its macro's write data. The route was bounded at 30
passes and kept 7 violations, and the ECO's route of its 811 changed nets
did not converge: it left 163 violations, mostly shorts and spacing on M2,
and among them clock nets of mem_clk shorted to the rails, on which
mem_clk's skew fails (134.5 ps against 80). The ECO's route also keeps no
resistance-aware layer assignment, which the route stage uses for the
critical nets. In shift, `scan_in[33]` misses hold into queue 0's arbiter
chain by up to 130.1 ps. IR drop now meets the top's share (1.93% against 2.1%), DRC passes on the 212 windows that sign-off drew (of 1,058), and routing, LVS, the bench, the top's mutants (29 of 30) and its port budgets other than `req_ready` pass.

Flat timing of R9 and T15, which counts the request inputs from the port
registers inside the partitions as the specification does, misses setup
at the slow corner by 185.8 ps on those inputs: the hold buffers that the
flow adds so that sign-off's hold count from the `p_clk` pin is met drive
the long wires from the south edge with 100 to 130 ps of slew. The
specification's own hold budget needs none of them (flat hold +29.9 ps
at the slow corner). The long wire wants one strong driver with the hold
delay at the partition's end, so that both counts can be met; where they
cannot, the specification's count decides and sign-off's becomes a limit
of the command. This is the first item of the next pass.

`signoff` cannot judge one budget as the specification states it: the top's
`p<i>_req_ready` outputs count from the mean clock arrival at the port
registers, which sit inside the partitions, and sign-off's mean arrival at
the top leaves hardened blocks out. Tried again with `signoff` 1.6d, the
budget still counts from the clock pin. That item stands in
`signoff/pending` as a limit of the command, and the project's flat timing
across both levels, which sees those registers, stands in for it.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that made it. Run records are in `runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| clock, slow corner | 941 ps | sam_port R9 +4.6 ps (sign-off); sam_top T15 -37.0 ps (sign-off, 30 endpoints, the crossbar); T12 -212.4 ps | release run built at fc1724a; R9 sign-off at 4fbf6a2 |
| arbitration loop | 941 ps | T15 -103.2 ps at global route before repair, 0.0 ps after it, -71.9 ps routed and extracted, +10.0 ps in the ECO's estimate before its changed nets were routed again; -37.0 ps in sign-off after the ECO (30 endpoints) | T15, release run |
| throughput | at least 7.95 bursts per cycle | 8.0007 | bench workload in R9's sign-off |
| port rate | one burst per cycle per port | 1.0000 on every port_rate pattern | bench port_rate in R9's sign-off |
| first burst | at most 13 core cycles | 10, requests to drained queues included | bench latency in R9's sign-off |
| placed cells | about 208,000 | 201,030 placed (8 x 21,973 + 25,246) | R9 and T15 placement, release run |
| top's own cells | planned 16,000 | 25,246 placed (T15) | T15 placement, release run |
| outline | 2:1, long edge south, at most 103,859 um2 | 455.76 x 227.88 um (103,858.59 um2), 2.000:1 | every top since T4 |
| partition outline | at most 6,654 um2 | 99.36 x 66.96 um (6,653.15 um2) | R9 sign-off |
| partition start utilization | 58% | 57.5% of the core at the floorplan (58.0% at the freeze) | R9 |
| channels between partitions | at most 12 um | 11.664 um | every top since T4 |
| SLVT share | at most 28% | 7.2% in the partition (1,657 of 22,913, R9); 7.0% block-wide (15,037 of 213,368, T15) | check-targets in the release run |
| core_clk insertion, skew | 590 ps, 100 ps | T15, slow corner: 221.8 to 499.9 ps, skew 78.1 ps (fast 49.2 ps), pass; R9 alone 167.7 to 263.8 ps, skew 68.2 ps | clock-report in the release run |
| cfg_clk, p_clk, mem_clk trees | 700; 590 and 100; 350 and 80 ps | T15, slow corner: cfg_clk 459.5 to 555.1 ps, pass; p_clk 181.0 to 287.5 ps, skew 29.4 ps, pass; mem_clk 176.2 to 337.5 ps, skew 134.5 ps, fails (clock-pin slew 193.7 ps on leaf nets that the ECO's route shorted) | clock-report in the release run |
| static IR drop | 2.5% (0.4% partition, 2.1% top) | sam_port R9 0.345% (2.41 mV); sam_top T15 1.93% on VDD (13.5 mV) and 1.92% on VSS, pass (T12 2.20%, fail) | R9 and T15 sign-off |
| idle power | at most 15% of full load | 14.1% (14.28 of 101.24 mW, standard cells, typical corner), pass | idle-power in the release run |
| routing layers | partition M1 to M5, top M1 to M7 | partition R9 routed clean on M2 to M5; top T15 on M2 to M7, with 7 router violations after the route stage and 163 after the ECO's route | R9, T15 |
| mutants | 26 of 30, 14 of 20 (top); 85% (partition) | partition 25 of 30 (83.3%, fails the bar), control 20 of 20; top 29 of 30 and 19 of 20 (T15) | R9 and T15 sign-off |
| CI (`.ci/run`) | about 20 minutes | 20.0 minutes on a clean clone with 4 placement threads and 2 sign-off jobs, passed | 4fbf6a2 |
| coverage | 90% lines and branches | partition 100% (R9 sign-off); top pass (T15 sign-off) | R9 and T15 sign-off |

Known weaknesses, each found by a run or a check and not yet mended:

- The crossbar's loop from a partition's slot valid through the arbiter,
  a column and the pair merge into a queue macro's write data ran 291 ps
  over the plan's estimate on T12, mostly on M2 and M3 and on long
  unrepeated wires (runs/sam_top_crossbar.rst). Layer assignment by slack
  moves it onto M6 and M7, and repair at global route meets it on the
  router's estimate, but T15 still reads -71.9 ps once routed and
  extracted, and the ECO's threshold swaps are left to close the rest. The
  tree's levels are still placed by the placer rather than at the plan's
  positions.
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
- Five of the partition's mutants survive the bench (25 of 30 against the
  85% bar). Two change only the refill order between one port's channels,
  which the specification leaves free, one captures the same stable command
  half a cycle early, one writes hash row 6 when the unused row 14 is
  written (the register file refuses rows above 10 and never passes them
  on), and one, in the enable's synchronizer, shows only with core_clk at
  more than 1.5 times the p_clk period. Targeted runs of the specification's
  cases left all five alive.
- The partition's ECO stage is off: on R8 its route of 82 changed nets
  stopped at its pass bound with 60 violations and took setup from +8.1 to
  -6.0 ps, where R7e had routed 86 changed nets clean.
- The top keeps hold buffers on the 456 request inputs into the
  partitions (3,360 on T12), because sign-off at the top counts their hold
  from the `p_clk` pin while the port registers sit inside the partitions.
  Flat timing, which counts from the port registers as the specification
  does, needs none of them for hold, and on R9 and T15 it shows what they
  cost: setup on the request inputs misses by 185.8 ps at the slow corner,
  because small hold buffers drive the long wires from the south edge.
- In shift mode every clock is scan_clk, and the functional crossings
  became paths inside one clock that missed hold through their different
  trees. Shift-only exceptions now remove their hold checks, and
  `scripts/check_shift_exceptions` proves on the final netlists that every
  endpoint named captures its scan input while scan_en is 1. A capture
  cycle with scan_en at 0 is not timed in any mode. Functional inputs keep
  their hold check in shift, because sign-off requires it of a clocked
  port. The ECO's shift sessions buffer only the nets of the scan ports and
  the channel credits, and on T15 they left three kinds of shift hold miss
  in their own estimate at the fast corner: a request input at a
  partition's pin (-33.3 ps, counted from the `p_clk` pin as in func), a
  configuration register into a queue macro's read enable (-28.8 ps, a
  crossing in func), and scan chain hops between clock domains at their
  scan inputs (-20.2 ps). Padding the scan inputs in front of the pin
  mended the hops in a trial on T15's database; it is not in the flow yet.
- A queue group's clock keeps running while a stopped channel holds
  commands in its queue, because the gate now waits for each queue's write
  side to see it empty (plan, section 10.3). The idle power target assumes
  empty queues and is met, but no check measures the gate closing except
  the latency run's lower bound.
- The top's detailed route took 135 minutes on T15 from about 24,000
  violations after its first pass, and left 7 after its bound of 30
  passes, all but one at queue 12's macro pins and merge level (T14 stopped
  at 2 in the same place). The ECO's route of its 811 changed nets then left 163 violations after its 30 passes, mostly on M2, with mem_clk leaf nets among them, so the ECO stage as it stands costs the top its clean route.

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
credits only (`ECO_CORNERS_sam_top`). The partition pads its output ports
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
