===========================================
Closure run: T18 on R10, with the shift budget and the swap session
===========================================

T18 is the top built by ``make signoff`` at ``594b5dc`` in the build
folder of the closure run (``runs/closure_run.rst``), whose partition R10
came from a fresh clone of ``f88a189``. No input of the partition changed
since, so make kept R10's stages by their content hashes and built the
top again from the floorplan on, with ten threads (``THREADS=10``) and
four sign-off jobs. Section 2 gives the course of the run.

1 Changes since T17
===================

1.1 Where the credits' hold buffers came from
---------------------------------------------

T17 missed setup at the slow corner on the channel credit inputs
(-111.8 ps, ``ch5_credit`` into ``g_queue[5].u_channel.outstanding[5]``).
The credit nets were traced through the stage databases of T17:

- after the tree and hold stage (``4_cts.odb``) and after the route
  (``5_route.odb``), ``ch5_credit`` runs from the port through its input
  buffer ``input60`` straight to its loads;
- in ``6_final.odb`` four hold buffers (``hold13477``, ``hold13478``,
  ``hold13479``, ``hold13508``) and one repeater stand on it.

The ECO's sessions number their new cells in order. The fast session's
116 hold cells come first, then the slow session's 28 slew repeaters
(``net13428`` to ``net13455``, with ``wire13456``) and 3 hold cells,
then the ``shift_fast`` session's 126 hold cells, among them the four
above. The ``shift_fast`` session buffers the scan ports' nets and those
named in ``shift_hold_inputs``, which held ``ch*_credit``. In shift the
credits counted from the mean ``scan_clk`` arrival with an earliest
arrival of 0, and the queue cluster captures them later than that mean;
since T17's shift sessions also time the registers behind the queue
groups' clock gates (their test enables released), the session found the
credits' D paths short and buffered them, which no functional session
sees.

1.2 The shift inputs' earliest arrival
--------------------------------------

The top's constraints said that the tester drives every data input at
mid-cycle of ``scan_clk`` and took 5 ns as the latest arrival, but gave 0
as the earliest, which is a tester that drives on the clock edge. An
input driven at mid-cycle changes half a period after the edge. The
earliest arrival is now 2.5 ns, a quarter period, which leaves the
quarter before mid-cycle to the tester's edge placement and the chip's
paths to the block's pins (``constraints/sam_top.sdc``, shift mode; the
shift port budget in ``signoff/sam_top.toml`` says the same, and the
integration notes, section 5, give it to the chip). The latest arrival and
the outputs' budgets are unchanged. ``shift_hold_inputs`` is gone from
``flow/sam_top/setup.tcl``, so the shift sessions buffer the scan ports'
nets alone. The partition's shift budgets are unchanged.

On T18 the tree stage's shift sessions found one miss, at ``scan_out[34]``
(-137.7 ps at the slow corner), where T17's found 237 endpoints
(-13,857 ps in all).

1.3 Threshold swaps on the routed wires
---------------------------------------

T17's slow ECO session left the top at +10.0 ps in its estimate, and the
top read -31.1 ps once the ECO's 521 nets were routed: the path from
``u_port0/slot_valid[9]`` into ``g_queue[9]``'s macro read +13.1 ps on the
routed database before the ECO and -31.1 ps after its route. Such a swap had been tried once before, inside the ECO's route
session (T16, ``runs/closure_pass.rst``), and taken back because the
wires of the swapped cells' nets were destroyed and the database written
after extraction had lost the router's patches.

Two causes were found on T17's routed database. ``repair_timing`` sets
its parasitics source to the detailed routing when every net is routed,
and a swap then stopped the session in the global router (SIGSEGV in
``addDirtyNet``); inside an incremental global route the same swaps
destroyed the wires of 435 nets. The ECO's slow session never met this,
because its new cells' nets are still unrouted when it swaps.

The ECO stage now ends with a session of its own
(``flow/stages/5_eco_swap.tcl``, at the slow corner, only where the ECO
sizes for setup). It reads the routed database and the SPEF that the
ECO's route session extracted, holds the routed-design check at 0 for the
length of the repair, so that the timer keeps every net's extracted
parasitics, swaps threshold twins only, stops if any cell was added,
removed or resized or if a net lost its wires, and writes the database
without extracting. On T17's routed database (standing in for the ECO's
output) it took the slow corner from -53.6 to +10.0 ps with 156 swaps and
no net without wires, and a fresh session that read the written database
and the same SPEF read +10.0 ps too.
