=====================
Open items by class
=====================

The table below counts what stood open after each whole sign-off pass, by
class, as ``partition / top``. A sign-off item counts once for each mode and
corner in which it failed (``setup/func/SS`` and ``setup/func/TT`` are two).
The project's own scripts count once for each script that failed or did not
run. Tool rows, whose misses are the command's counting, are included and
marked in the notes below the table.

=======  =========  =====  =====  ===========  ======  =====  =======  ========  ===========
pass     commit     setup  hold   slew, cap    clocks  IR     routing  function  own scripts
=======  =========  =====  =====  ===========  ======  =====  =======  ========  ===========
R7, T12  3116d9a    1 / 3  0 / 5  0 / 6        0 / 2   2 / 1  0 / 0    1 / 0     3
R8, T14  e5d1c49    0 / -  1 / -  0 / -        0 / -   0 / -  0 / -    1 / -     -
R9, T15  fc1724a    0 / 3  0 / 3  0 / 0        0 / 3   0 / 0  0 / 0    1 / 0     2
R9, T16  e289cbc    0 / 2  0 / 6  0 / 0        0 / 3   0 / 0  0 / 0    0 / 0     2
R10,T17  f88a189    0 / 3  0 / 6  0 / 0        0 / 0   0 / 0  0 / 2    0 / -     1
R10,T18  594b5dc    0 / 2  0 / 3  0 / 0        0 / 0   0 / 0  0 / 4    0 / 0     1
R11,T19  6682617    0 / 2  0 / 3  0 / 0        0 / 0   0 / 0  0 / 1    0 / 0     1
R12,T20  368f3ea    0 / 3  0 / 4  0 / 2        0 / 0   0 / 2  0 / 1    0 / 0     1
R12,T22  eefb1c1    0 / 2  0 / 3  0 / 0        0 / 0   0 / 1  0 / 2    0 / 0     1
R15,T25  fb23baf    0 / -  0 / -  0 / -        0 / -   0 / -  0 / -    0 / -     -
=======  =========  =====  =====  ===========  ======  =====  =======  ========  ===========

The classes hold these sign-off checks: setup (``setup``, ``output_setup``),
hold (``hold``, ``output_hold``), slew and capacitance (``electrical``),
clocks (``clocks``), IR (``ir``), routing (``routing``, ``drc``, ``lvs``) and
function (``bench``, ``mutants``, ``gatesim``, ``coverage``). The own scripts
are the clock report, flat timing, the placed check of the top, the scan shift
simulation, the shift exception proof, the pin check and the targets check.

The second row is the clean run (``clean_run.rst``). Its partition R8 was
judged at e5d1c49, and a dash stands where its top T14, still in detailed
routing when this table was written, gave nothing to count. The partition's own
clock report and targets check pass on R8, and the top's own scripts were
not run.

The third row is the release run (``release_run.rst``), built at
``fc1724a``. The partition was judged again from the project's root, and
the top's counts come from the run's own folder, leaving out its three
bookkeeping failures (two pending rows with nothing left under them and the
figures file). Its top setup count holds the crossbar at the slow corner and the tool
row's two corners on ``req_ready``, its hold count the shift mode at three
corners (``scan_in[33]``), and its clock count mem_clk's port skew and its
clock-pin slew in func and shift, on leaf nets that the ECO's route shorted.
Hold in func, slew and capacitance and IR drop are closed at the top. The
two own scripts are the clock report (mem_clk) and flat timing (the request
inputs' setup, one fast hold path and shift hold). The partition's one item
is the mutant bar.

The fourth row is the closure pass (``closure_pass.rst``): R9 judged
again with the new bench, and T16, the release run's routed top through
the changed ECO stage, both from the project's root. The partition has
nothing open. Of the top's eleven items, five are tool rows: the two
corners of the ``req_ready`` outputs and the three corners of func hold,
where every miss is a request input counted from the p_clk pin. The other
three hold items are shift at three corners (three scan inputs' first
registers, and the request inputs counted as in func), and the clock items
are mem_clk's, as on T15. The crossbar's setup is closed. The two own
scripts are the clock report (mem_clk) and flat timing (the request
inputs' setup, one fast hold path and shift hold).

The fifth row is the closure run (``closure_run.rst``) from a fresh
clone, both levels judged from the project's root. The partition has
nothing open. Of the top's eleven items, five are tool rows (``req_ready``
at two corners, request-input hold in func at three). The other three
hold items are shift at three corners, now only request inputs; setup
holds the channel credit inputs at the slow corner, and routing the LVS
shorts and the routing check of the ECO route bounded by hand. The
function column is a dash because the top's mutants had not finished when
the row was written. The clocks are closed. The one
own script is flat timing.

R7 and T12 are the first full pass (``first_pass.rst`` and ``signoff.csv``).
Its top setup count holds the tool row on the ``req_ready`` outputs; its three
own scripts are the clock report (core_clk skew of the top, and shift at both
levels), flat timing, and the placed check of the top, which was not run on
the final views.

The sixth row is T18 (``closure_run2.rst``), the top built again at
``594b5dc`` on R10, which was judged again in the run (SIGNOFF PASS). Of
the top's nine items, all five of setup and hold are tool rows: the
``req_ready`` outputs at two corners and request-input hold in func at
three. Setup on the credit inputs and hold in shift are closed. The four
routing items are one short on M6 at queue 12's macro pins, counted by
LVS and by the routing check, and the routing check's two rules (that
short, and a spacing violation on M4 beside it), all left by the ECO's
route after its 30 passes; DRC passes. The function column is closed
(mutants 100%, control 95%). The one own script that fails is flat
timing: setup on the request wires into the partitions at the slow
corner, and hold in shift at a partition's synchronizer and at
``scan_out[34]``.

The seventh row is the clean run (``closure_run3.rst``) from a fresh
clone of ``6682617``, the layouts of release 1.0, both levels judged
from the project's root. Its partition R11, R10 built again byte for
byte, has nothing open. Of the top's six items, all five of setup and
hold are tool rows: the ``req_ready`` outputs at two corners and
request-input hold in func at three. The one routing item is the
routing check's rule for the M4 spacing violation that the route repair
left at queue 12's macro pins; the short on M6 that T18 held is gone,
and LVS and DRC pass. The one own script that fails is flat timing:
setup on the request wires into the partitions at the slow corner, where
111 partition input pins see more than the kit's 320 ps of slew, and
hold in shift at a partition's synchronizer and at ``scan_out[34]``.

The eighth row is the next pass (``closure_run4.rst``), from a fresh
clone of ``39dbdc5``, fast-forwarded in its folder to ``368f3ea`` for a
second ECO and judged at ``d546d9f``, whose changes were records. Its
partition R12, R11's layout with the new shift exceptions and views, has
nothing open, judged from the project's root. The top T20 is counted
from its sign-off in the run. Of its three setup items two are the
``req_ready`` tool row, and one is a miss of 41.5 ps into a queue
macro's write data after the route repair laid a crossbar net again; of
its four hold items three are the request-input tool row and one is a
shift miss at the fast corner, 2.5 ps at the write pointers'
synchronizers and 0.9 ps at a queue macro's write enable. The two slew
items are three partition pins over the views' 150 ps behind the ECO's
own repeaters, in func and shift; the two IR items are VDD and VSS over
the 2.1% share (2.23% and 2.25%), the cost of the grid change that met
the routing row; and the one routing item is that row, which fails as
stale because the router left no violation. The record check failed as
well, on the cell area, which the table does not count. The one own
script that fails is flat timing (setup on the same path, hold 1.8 ps at
a queue macro's write data and at the synchronizers in shift); it finds
no pin over its slew limit, where T19 had 111.

The ninth row is T22 (``closure_run5.rst``), built from synthesis on R12
with T20's fixes and finished at ``eefb1c1`` with the route repair's slew
step, counted from its sign-off in the run. Its two setup items are the
``req_ready`` tool row and its three hold items the request-input tool
row: every other setup and hold item is met, T20's miss into queue 1's
write data and its shift misses among them. No pin is over its slew
limit. The IR item is VDD at 2.23% (VSS passes), and the two routing
items are the two rules that the route repair's two last violations
break. The one own script that fails is flat timing: hold at queue 3's
write data through the partition's view, and setup on the request inputs,
which the flow's repairs count as sign-off does.

The last row is the first pass on the reset crossing change
(``closure_run6.rst``). Its partition R15 was judged at ``fb23baf`` in its
run, where only the record check failed, since it compares with R12's
figures. A dash stands where its top T25, still in detailed routing when
this row was written, gave nothing to count, and no own script was run on
either level. T25's build folder was lost in its route repair; R16 and
T26, the same two levels built again at ``56fb5fd``, repeat their
figures, R16's sign-off passing in its run. T26's build folder was lost
in its route repair as well; R17 and T27, the same two levels built again
at ``7a177c9``, give R15's figures at the partition, whose sign-off
passes in its run, and at the top a detailed route that parted from
T26's (13 violations left where T26 left 20); T27 was in its ECO route, not
yet counted, when this note was written. R18 and T28, built again at ``fc9e700``
on the next machine, give R15's figures at the partition, whose
sign-off passes in its run, and at the top a detailed route that
repeated T25's to its seventeenth pass (27 violations left); T28 was
stopped when its ECO had started, so that T29, the top built with 37% of
M7 held back in its global route, could take the machine; T29's route left 5 violations in half T28's
time, and its ECO had not run. R19 and T30, built again at ``99627d6``,
give R15's figures at the partition, whose sign-off passes in its run,
and at the top T29's route; T30's ECO route left 3 violations and
-167.9 ps of setup after its threshold swaps, and its route repair
stopped with DRT-1231 in its first pass, so T30 was not finished. No top
of the reset crossing change has been counted.
