==============================================
sam_port placement: the grant path and scan
==============================================

The first placements of ``sam_port`` at ``ORT_DEPTH`` 64 missed the 941 ps
period by up to 141 ps at the slow corner. Nearly every failing endpoint
started at ``slot_grant``, which the partition's budget lets arrive 663 ps
into the cycle. The worst path, as the placement report gave it:

.. code-block:: text

   Startpoint: slot_grant[15] (input port clocked by core_clk)
   Endpoint: refill_entry[5]$_DFFE_PP_
      663.0  663.0 v input external delay
       48.8  794.9 v _25313_/Y (OR4x1_ASAP7_75t_SL)
       46.5  880.4 v _25315_/Y (OR4x1_ASAP7_75t_SL)
       37.1  940.3 ^ _25317_/Y (AO211x2_ASAP7_75t_SL)
                     -130.9   slack (VIOLATED)

The grant fed a 16-way reduction into the table's refill choice, its
per-channel lists and the slot load multiplexers, 3,499 gates in all, while
register-to-register paths met with 9.7 ps to spare. Repair could not help
because the cells were already SLVT. The fix was in the RTL: a slot is now
reloaded only when it is empty at the start of the cycle, so the grant feeds
only the slot valid flops and a registered copy (32 gates). The cost is one
empty cycle per slot after each grant, which uniformly hashed traffic does not
see (7.9993 bursts per cycle). The design review keeps this change as A1.

Removing the reserved field from the partition boundary (A2) took the
band-edge pins from 1,094 to 854 and closed the last 0.4 ps. Scan flops then
replaced plain flops before the die was sized, so that the partition starts at
58% with them.

The runs are listed below. Runs 1 to 7 used the flow and RTL of their time
before commit 9027a40; runs 8 and 9 are at commit 3d17c1e.

=====  ==========================================  =========  =========  ==========
run    change                                      WNS (ps)   TNS (ns)   die (um)
=====  ==========================================  =========  =========  ==========
1      first flow                                  -141       -37.6      92.0 x 64.8
2      port buffers, sizing before placement       -118       -35.6      92.0 x 64.8
3      register-bus budget 450 ps                  -130       -23.8      92.0 x 64.8
4      second repair pass                          -131       -7.9       92.0 x 64.8
5      test controls free during repair            -86        -5.3       92.0 x 64.8
6      grant feeds only the slot valid             -0.4       -0.0004    92.0 x 64.8
7      reserved field off the boundary             0.0        0.0        92.0 x 64.8
8      scan flops, depth 68, outline 32 um wider   -2.5       -0.0031    101.5 x 71.3
9      die height nearest 58% utilization          -1.0       -0.0014    101.5 x 69.1
=====  ==========================================  =========  =========  ==========

All figures are at placement with estimated parasitics and ideal clocks. Hold
at the fast corner was clean in every run. Not run here: clock tree, routing
and extraction.
