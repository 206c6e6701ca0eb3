=========================
sam_top placement
=========================

The top was placed with the eight partitions as hardened views, sixteen queue
macros in facing pairs at the band's centre and the crossbar tree kept as named
modules. The die came out at exactly 2:1 once the partition's outline was made
32 um wider than tall (455.76 x 227.88 um at depth 64).

The first placement with the partition's views read the arbitration loop at
+5,632 ps, which could not be right. The views had been written from the
placed partition, before its clock tree, and carried the unbuffered clock net:

.. code-block:: text

   pin("core_clk") ... timing_type : max_clock_tree_path;
        cell_rise(scalar) { values("5723.38037"); }
   1   16.3   45.6 -5578.3 -5578.3 v u_port0/slot_valid[15] (sam_port)

Views written from the partition's clock-tree database give 193 to 239 ps of
clock-tree path, and the loop then reads as planned. The flow now writes the
partition's views from a database with a built tree (``ABSTRACT_STAGE``).

A tie cell that repair named after the divider's net also matched the SDC's
divider query and stopped the constraints; the query now takes flip-flops
only.

The runs are listed below. All are at placement with ideal clocks on the top,
estimated parasitics and the slow corner for setup. Runs 1 and 2 used the
flow before commit 3d17c1e; run 4 is at commit 930442f with the views of
the partition's clock-tree database, written by hand with
``ABSTRACT_STAGE=4_cts``, which the flow does not yet do by itself.

=====  ======================================  ========  ========  ==========
run    partitions' views                       WNS (ps)  TNS (ns)  loop (ps)
=====  ======================================  ========  ========  ==========
1      depth 68, clock arcs zeroed by hand     -0.8      -0.001    +10.5
2      depth 68, from placement, with scan     -44.4     -0.111    not valid
3      depth 64, from placement                -6.4      -0.006    not valid
4      depth 64, from the partition's tree     -35.6     -0.099    +19.3
=====  ======================================  ========  ========  ==========

In run 4 the worst endpoints are the functional-mode budgets of
``scan_out[24]`` and ``scan_out[26]`` (-35.6 ps), which carry no function in
that mode, then queue macro write data at -1.5 ps. The loop, from
``u_port0/slot_valid[15]`` through the arbiter of queue 15, back to column 0's
first level and in to the macro's write data, arrives at 843.7 ps against
863.0 ps. Fast-corner hold reads -10.5 ps before the tree and is repaired after
it.

The congestion estimate is highest at the queue cluster and along the band's
middle, where the crossbar converges (``sam_top_place_congestion.png``).
Not run here: the top's clock tree, routing and extraction.

The project's checks on run T4: the floorplan and scan check passes every
rule (2.000:1 outline, channels of 11.66 um, partitions in their rows and
orientations, sixteen macros upright in facing pairs with no cell within 1 um,
the south pin order, four balanced top chains). The placed-level check passes
constraint matching, placement, macro legality and supplies, and fails on 17
unconstrained endpoints: ``cfg_clk_out`` and the partitions' ``core_rst_n`` and
``p_rst_n`` pins, which the raw resets' ``set_max_delay`` does not reach in the
partition's timing view. That failure is open.
