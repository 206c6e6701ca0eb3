==============
Run records
==============

Every run that decided something is listed below, with the stage it reached.
Figures are at the slow corner for setup and the fast corner for hold, in ps.
Area is the placement report's standard-cell area, taps included, without
macros and partitions. A dash marks a
figure the stage does not give. The records beside this file explain each
group of runs.

=====  ========  =====  =========  ======  =======  =====  ========  ======  ==========  =======================
id     level     depth  stage      WNS     TNS      hold   overflow  DRC     area (um2)  record
=====  ========  =====  =========  ======  =======  =====  ========  ======  ==========  =======================
P1     sam_port  64     placement  -141    -37,600  -2.2   \-        \-      3,390       sam_port_grant_path.rst
P6     sam_port  64     placement  -0.4    -0.4     0.0    \-        \-      \-          sam_port_grant_path.rst
P7     sam_port  64     placement  0.0     0.0      0.0    \-        \-      3,287       sam_port_grant_path.rst
P9     sam_port  68     placement  -1.0    -1.4     0.0    \-        \-      3,992       sam_port_grant_path.rst
P10    sam_port  63     placement  -1.7    -5.8     0.0    \-        \-      3,745       ort_depth.rst
P11    sam_port  64     placement  -1.3    -5.4     0.0    \-        \-      3,789       ort_depth.rst
R1     sam_port  64     route      \-      \-       \-     0         46,613  4,112       sam_port_route.rst
R2     sam_port  64     route      \-      \-       \-     0         30,451  \-          sam_port_route.rst
R3a    sam_port  64     route      \-      \-       \-     open      \-      \-          sam_port_route.rst
R3b    sam_port  64     route      \-      \-       \-     0         8,944   \-          sam_port_route.rst
R3c    sam_port  64     route      -4.8    -4.8     0.0    0         13,558  3,949       sam_port_route.rst
R3d    sam_port  64     route      -6.1    -7.1     0.0    0         180     3,934       sam_port_route.rst
R3f    sam_port  64     route      -6.1    -7.1     0.0    0         \-      3,934       sam_port_route.rst
R4     sam_port  64     route      -88.6   -4,272   -0.6   0         614     3,852       sam_port_route.rst
R5     sam_port  64     route      -79.1   -2,904   0.0    0         52      3,852       sam_port_route.rst
R6     sam_port  64     route      -59.3   -979     0.0    0         0       3,853       sam_port_route.rst
R7     sam_port  64     route      0.0     0        0.0    0         0       3,875       sam_port_route.rst
R7e    sam_port  64     eco        0.1     0        0.0    0         0       \-          sam_port_route.rst
T1     sam_top   68     placement  -0.8    -0.9     -8.3   \-        \-      3,018       sam_top_place.rst
T2     sam_top   68     placement  -44.4   -111.4   0.0    \-        \-      3,487       sam_top_place.rst
T4     sam_top   64     placement  -35.6   -99.3    -10.5  \-        \-      3,619       sam_top_place.rst
T5     sam_top   64     cts        -226.5  -3,974   8.3    0         open    \-          sam_top_cts.rst
T6     sam_top   64     cts        -123.0  -493     12.0   \-        \-      \-          sam_top_cts.rst
T7     sam_top   64     cts        -121.4  -499     12.0   \-        \-      \-          sam_top_cts.rst
T8     sam_top   64     route      -217.4  -32,231  -39.3  0         0       \-          sam_top_cts.rst
T9     sam_top   64     route      -121.9  -13,101  -50.5  0         0       60,973      sam_top_cts.rst
T10    sam_top   64     route      -108.2  -8,792   -47.7  0         0       \-          sam_top_cts.rst
T11    sam_top   64     route      -140.9  -15,331  \-     0         0       60,988      sam_top_cts.rst
T12    sam_top   64     route      -211.1  -39,438  -38.1  0         0       61,056      sam_top_cts.rst
T13e   sam_top   64     eco        -506.8  -97,830  +29.1  \-        \-      \-          sam_top_crossbar.rst
T13f   sam_top   64     eco        -150.2  \-       -91.3  \-        \-      \-          sam_top_crossbar.rst
T13    sam_top   64     route      -80.1   -4,371   -181   0         0       60,959      sam_top_crossbar.rst
R8     sam_port  64     signoff    +6.1    0        -6.6   0         0       3,849       clean_run.rst
T14    sam_top   64     route      \-      \-       \-     0         2       60,977      clean_run.rst
R9     sam_port  64     signoff    +4.6    0        +6.2   0         0       3,849       release_run.rst
T15r   sam_top   64     route      -71.9   -1,730   \-     0         7       60,984      release_run.rst
T15    sam_top   64     signoff    -37.0   -434     +3.7   0         163     61,017      release_run.rst
T16    sam_top   64     signoff    +5.7    0        +3.9   0         427     60,819      closure_pass.rst
R10    sam_port  64     signoff    +5.5    0        +6.7   0         0       3,824       closure_run.rst
T17    sam_top   64     signoff    -111.8  -698     \-     0         90      \-          closure_run.rst
T18    sam_top   64     signoff    +10.6   0        \-     0         2       \-          closure_run2.rst
R11    sam_port  64     signoff    +5.5    0        +6.7   0         0       3,824       closure_run3.rst
T19    sam_top   64     signoff    +9.8    0        \-     0         1       \-          closure_run3.rst
R12    sam_port  64     signoff    +5.5    0        +6.7   0         0       3,824       closure_run4.rst
T20r   sam_top   64     route      -37.6   -2,395   \-     0         12      \-          closure_run4.rst
T20    sam_top   64     signoff    -41.5   -513     \-     0         0       \-          closure_run4.rst
T22    sam_top   64     signoff    +9.8    0        +11.8  0         2       \-          closure_run5.rst
T24r   sam_top   64     route      -53.9   -2,433   \-     0         7       \-          closure_run5.rst
R13    sam_port  64     signoff    -24.8   -379     +1.2   0         0       3,853       closure_run6.rst
R14    sam_port  64     signoff    \-      \-       -2.5   0         0       \-          closure_run6.rst
R15    sam_port  64     signoff    +7.6    0         +2.3   0         0       3,852       closure_run6.rst
T25r   sam_top   64     route      -97.9   -8,719   \-     0         20      \-          closure_run6.rst
R16    sam_port  64     signoff    +7.6    0        +2.3   0         0       3,852       closure_run6.rst
T26r   sam_top   64     route      -97.9   -8,719   \-     0         20      \-          closure_run6.rst
R17    sam_port  64     signoff    +7.6    0        +2.3   0         0       3,852       closure_run6.rst
T27r   sam_top   64     route      -101.4  -8,960   \-     0         13      \-          closure_run6.rst
R18    sam_port  64     signoff    +7.6    0        +2.3   0         0       3,852       closure_run6.rst
T28r   sam_top   64     route      -97.9   -8,728   \-     0         27      \-          closure_run6.rst
T29r   sam_top   64     route      -82.4   -5,667   \-     0         5       \-          closure_run6.rst
R19    sam_port  64     signoff    +7.6    0        +2.3   0         0       3,852       closure_run6.rst
T30e   sam_top   64     eco        -167.9  \-       \-     \-        3       \-          closure_run6.rst
=====  ========  =====  =========  ======  =======  =====  ========  ======  ==========  =======================

Route rows up to R3f give the timing of the clock-tree database that was
routed, and R4, T8 and T9 the timing on the routed layout's own SPEF: setup
with both corners loaded (T8 with the slow corner alone), hold with the
fast corner alone (R4 with both). The DRC column is the violations after
the last pass that ran: R3b at 90% of its first pass, R3d after its eighth,
R3f stopped in its first pass, R4 and R5 after their fourth (a bounded
route that keeps its violations). T8 was first reported at -141.1 ps, before the flow
read extracted parasitics back (sam_top_cts.rst, section 8).

T13e and T13f are T12's routed database through two forms of the ECO
stage, T13e as routed again and T13f before its changed nets were routed;
T13 gives the timing on its route's own SPEF before the ECO, and R8 its
sign-off. T14 is the clean run's top, in detailed routing with two
violations when this table was written (``clean_run.rst``).

R9 and T15 are the release run (``release_run.rst``). T15r gives the top's
route on its own SPEF at the slow corner, and T15 its sign-off after the
ECO, whose route left 163 violations; its hold is the func fast corner's,
and shift misses hold by up to 130.1 ps.

T16 is T15r through the changed ECO stage of the closure pass
(``closure_pass.rst``), with R9 judged again beside it. Its hold column
leaves out the request inputs, whose misses (-89.0 ps at the fast corner)
are sign-off's count from the p_clk pin, and its DRC column gives the
ECO route's violations.

R10 and T17 are the closure run from a fresh clone of ``f88a189``
(``closure_run.rst``). T17's hold column is left empty because every
func hold miss is a request input counted from the p_clk pin (-89.3 ps
at the fast corner); its DRC column gives the ECO route's violations
after the 5 passes it was bounded to by hand, and its area column is
empty because the sign-off figure is not the placement report's.

T18 is the top built again at ``594b5dc`` on R10 (``closure_run2.rst``).
Its WNS is sign-off's worst register or macro endpoint at the slow corner
(into queue 9's macro), leaving out the ``req_ready`` outputs that the
command counts from the clock pin (-135.3 ps, tool row); its hold column
is empty for the same reason as T17's (-92.2 ps at the fast corner, every
miss a request input), and in shift it meets hold (+2.9 ps at the fast
corner). Its DRC column gives the ECO route's violations after its 30
passes.

R11 and T19 are the clean run from a fresh clone of ``6682617``
(``closure_run3.rst``), the layouts of release 1.0. R11 is R10 built
again byte for byte and passes sign-off in the run and from the root.
T19 repeats T18 through the ECO's route and went on through the route
repair stage, whose router report is its DRC column (one M4 spacing
violation). Its WNS is sign-off's worst register or macro endpoint at
the slow corner (``u_port6``'s slot valid into queue 0's macro), the
``req_ready`` outputs aside (-135.3 ps, tool row), and its hold column is
empty for the same reason as T17's (-92.2 ps at the fast corner, every
miss a request input); in shift it meets hold (+2.9 ps).

T11 and T12 give the timing on the route's own SPEF with both corners
loaded and T12 its hold from sign-off at the fast corner. R7e is R7 after
the ECO stage, with the slow corner alone.

R12 and T20 are the next pass's flow (``closure_run4.rst``). R12 is
R11's layout with the new shift exceptions and views and passes sign-off
from the root with ``--record`` and ``--release``. T20r gives T20's
detailed route on the route's own SPEF at the slow corner and the
router's violations after its 30 passes. T20 is the finished top after
its second ECO (``368f3ea``) and the route repair, judged by its sign-off
in the run (SIGNOFF FAIL: routing, ir, slack, electrical, record): WNS
and TNS are sign-off's setup in func at the slow corner, the ``req_ready``
tool row aside, and DRC counts router violations left after the route
repair. T21, which carried two of T20's fixes, was stopped in its ECO
route and gave no figure.

T22 (``closure_run5.rst``) is the top with T20's fixes, built from
synthesis on R12 at ``f0d883d`` and ``3e57c00`` and finished at
``eefb1c1`` with the route repair's slew step; it is judged by its
sign-off in the run (setup at the slow corner and hold at the fast one
in func, the tool rows aside; DRC counts the router's violations after
the route repair). T23 started from T22's route with the ECO's derate of
the partitions' arcs and the route repair's second round, and was
stopped in its ECO route for T24. T24r is T24, built from synthesis at
``ef683b4`` with every change since T22, after its detailed route, on
the route's own SPEF at the slow corner.

The pictures are the placed partition P11 (``sam_port_place.png``, the port
FIFO in yellow by the east edge and the skid slots in orange along the band
edge), the placed top T4 (``sam_top_place_density.png`` and
``sam_top_place_congestion.png``), the finished partition R15
(``sam_port_route.png``), the finished top T19 (``sam_top_route.png``), and
T8's wires over the queue cluster (``sam_top_route_cluster.png``).

R13 to R15 are the partition on the reset crossing change (``8de8389``),
and their hold column is sign-off's worst over both modes at the fast
corner; R14's sign-off was stopped after its IR and slack checks
(``closure_run6.rst``). R15 is the first partition of the current RTL to
pass sign-off. R16 and T26 are R15 and T25 built again from synthesis
on a new machine, at ``56fb5fd``, after T25's build folder was lost in
its route repair; every figure that both runs gave is the same. T25r and
T26r give the route on its own SPEF at the slow corner. R17 and T27 are
the same two levels built again on a further new machine at
``7a177c9``, after T26's build folder was lost in its route repair: R17
repeats R15's figures and passes sign-off in its run, and T27's detailed
route parted from T25's and T26's in its first pass (T27r).
R18 and T28 are the two levels built again at ``fc9e700`` on the next
new machine, with the top's route stages bounded at seventeen passes:
R18 repeats R15's figures and passes sign-off in its run, and T28's
detailed route repeated T25's to its seventeenth pass (T28r). T29 is
the top built again at ``4f1a3bf``, whose global route holds back 37%
of M7 over T28's 10% (T29r).
R19 and T30 are both levels built again at ``99627d6`` on the next new
machine: R19 repeats R15's figures and passes sign-off in its run, and
T30 repeated T29 to the end of its route. T30e gives T30's ECO route,
its violations and its setup at the slow corner on the route's own
extraction after the routed threshold swaps; its route repair stopped
with DRT-1231 in its first pass, so T30 was not finished.

The first whole sign-off pass, on R4 and T9, is recorded in
``first_pass.rst``.
