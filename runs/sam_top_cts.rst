=========================
sam_top clock tree
=========================

The top's core_clk is a placed trunk: the pin's scan mux sits at the pin, a
buffered run rises up the centre channel to a spine below the queue cluster,
branches at about x = 120 and 347 um, and ends at the four column taps. Each
tap drives its two partitions' ``core_clk`` pins, its queue group's gate and
the cfg_clk divider. The top's other registers hang on a branch that the tree
builder finishes, and the queue macros' clock pins are taken off before the
tree and hung at leaf depth afterwards. Two rounds of delay buffers make the
register branches arrive with the partitions' leaves. The run used the
partition views from the partition's clock-tree database
(written by hand from the partition's clock-tree database with
``ABSTRACT_STAGE=4_cts``), not yet its final views.

The figures below are from ``scripts/clock_report.tcl`` at the slow corner,
with placement parasitics.

==========  ====================  ========  ==============  ======
clock       insertion (ps)        skew      limit           result
==========  ====================  ========  ==============  ======
core_clk    200 to 517            286       590 and 100     fail
mem_clk     192 to 261            37        350 and 80      pass
cfg_clk     467 to 581            \-        700             pass
p_clk<i>    up to 277             16        590 and 100     pass
==========  ====================  ========  ==============  ======

The core_clk skew is the divider register alone, hung on a column tap at 234
ps so that cfg_clk stays under 700 ps. Without it the registers span 432 to
517 ps (68 ps). Either the divider moves down the tree, which costs cfg_clk
insertion, or the skew figure leaves it out with a written reason; this is
not decided.

Timing after the tree, one corner a session:

=======  =================  =========
corner   setup WNS / TNS    hold
=======  =================  =========
slow     -226.5 / -3,974    +19.4
fast     -49.6 / -78        +8.3
=======  =================  =========

The misses, worst first: the functional-mode budgets of the partitions'
``scan_out`` chain ends on the west edge (-226 ps); ``req_ready`` of the
north partitions (-104 to -123 ps), of which about 300 ps lies inside the
partition and 190 to 230 ps in the top's clock insertion to the partition pin;
cfg_clk registers (-58 ps), where hold repair with both corners loaded gave
the divided clock the slow corner's latency at the fast corner and added hold
buffers that break setup. The arbitration loop meets by +3.7 ps with the
queue cluster's clock arriving late, as planned.

Global routing had no overflow (M2 to M7 at 6 to 25% use). Detailed routing
went from 13,060 violations after its first pass to 2,283 after the second and
was stopped in its third pass, at 1,957 violations,
when the work landed. Not run: finish, GDS, sign-off.
