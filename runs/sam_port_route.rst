=====================
sam_port routing
=====================

The partition routes on M2 to M5 only, with its grid's supply pins on M5.
The first attempt placed the cells at a density target of 0.70 against a
utilization of 60%. Global routing with a quarter of every layer held back
overflowed for over 100 rounds; with a tenth held back on M3 to M5 it
finished with no overflow, but detailed routing did not converge:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total           803538        484340           60.28%             0 /  0 /  0
       Completing 100% with 41458 violations.
   [INFO DRT-0199]   Number of violations = 46613.

The placement picture showed why. At a target of 0.70 the placer had packed
the cells towards the band edge and left the lower corners empty, so the
router's demand was local and far above the 60% average. The run was stopped
in its second pass, 47 minutes after routing began.

The second attempt spread the cells with a density target of 0.62, just above
the placed utilization, and held back 0.15 of M3 to M5 and 0.25 of M2. Global
routing used 63.5% of the resources with no overflow. Detailed routing ended
its first pass with 30,451 violations, a third fewer, and was stopped in its
second pass when the work landed. A first pass this far from clean seldom converges in the remaining passes.
The specification fixes the partition's starting utilization at 58%, so a
third attempt has to lower the local demand in other ways, such as cell
padding around the slot registers under the 854 band-edge pins and a
placement that keeps the table's wide read multiplexers apart.

==========  =========  ==========  ===========  ===============  ===========
attempt     density    held back   GR overflow  DR violations    result
==========  =========  ==========  ===========  ===============  ===========
1           0.70       0.10/0.25   0            46,613 (pass 0)  stopped
2           0.62       0.15/0.25   0            30,451 (pass 0)  stopped
==========  =========  ==========  ===========  ===============  ===========

Placed timing of attempt 2 at the slow corner: WNS -0.6 ps, TNS -1.6 ps.
After the clock tree of attempt 1: core_clk 221 to 277 ps and p_clk 106 to
141 ps at the slow corner, with 1,979 hold buffers; on global-route
parasitics the slow corner read -134.8 ps on ``refill_entry`` to ``slot_cmd``
paths, from wire detours.
