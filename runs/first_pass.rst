==============================
First whole sign-off pass
==============================

This pass took both levels to GDS with ``make`` and ran ``signoff`` on each,
then the project's own checks. The partition is R4 (a bounded route that
keeps its violations), the top is T9, finished on views of R4's final
database. Neither level passes. The timing ECO stage passed both routed
databases on unchanged (``ECO_REPAIR=0``), because its incremental global
route does not end on a database read from disk (sam_top_cts.rst, section 8).

1 Results by level
==================

The table gives each sign-off check that did not pass, with its figure. The
partition's figures are from its run at 3bc72e3, repeated at 0e3d26b with
the new bench checks and the pending rows brought up to date, which ended
SIGNOFF OPEN (20 checks passed, every failure on the pending list). The
top's are from its run at 5be3a52, which ended SIGNOFF FAIL, mostly on
pending rows that no longer failed; those rows are gone. Checks not listed
passed or do not apply.

================  ===========================================  ===========================================
check             sam_port (R4)                                sam_top (T9)
================  ===========================================  ===========================================
routing           614 router violations kept, in the table's   clean
                  region
drc               41 rule hits on M4 and V3 to V4 (36 of 70    13 rule hits (212 of 1058 windows run), all
                  windows run)                                 but one inside the partitions
lvs               50 shorts, from the routing violations       1 short joining VDD, VSS, ``ch10_cmd_data[14]``
                                                               and ``ch13_cmd_data[30]``
slack, func SS    -88.6 ps, 204 endpoints                      -111.7 ps, 447 endpoints; ``req_ready``
                                                               outputs -138.1 ps
slack, func FF    hold -0.6 ps, 2 scan inputs                  hold -50.7 ps, 162 endpoints (request inputs
                                                               into the partitions)
slack, shift      hold -103.7 ps (p_clk to core_clk crossings  hold -427.4 ps (core_clk to mem_clk
                  under one scan clock)                        crossings under one scan clock)
electrical        passes                                       40 slew misses at SS (383 ps against 320)
ir                0.69% against a 0.4% share                   6.9% (VDD), 7.8% (VSS) against 2.1%
mutants           21 of 30 (70%); 25 of 30 with the new        27 of 30, 18 of 20
                  bench checks
================  ===========================================  ===========================================

2 Worst paths
=============

The partition's worst setup path runs from a refill pointer through the
64-entry table's read multiplexer to a skid slot. The pointer fans out to 85
loads through a chain of four buffers, and one AO21 then spends 157 ps on the
wire across the table:

.. code-block:: text

   refill_entry[2]$_DFFE_PP_/QN      0.3410
   place3094/Y (BUFx10, fanout 85)   0.5565
   _32867_/Y (AO21x1)                0.7133
   slot_cmd[452]$_DFFE_PP_/D         1.2289   slack -0.0886 ns

The top's worst path leaves a partition's ``slot_valid``, passes the
queue's arbiter, a crossbar column and the pair merge, and ends on a queue
macro's write data. Two OR2x2 gates drive the long wires between the halves
of the cluster (128 and 99 ps), and the macro's write port takes 50 ps of
setup:

.. code-block:: text

   u_port6/slot_valid[3] (sam_port)                 0.5579
   g_queue[3].u_arbiter.n302/Y (NOR3x1)             0.9088
   u_pair_east.n2952/Y (OR2x2)                      1.3387
   g_queue[3].u_queue.u_ram.u_macro/wdata_in[35]    1.4386   slack -0.1117 ns

3 Project checks
================

The project's own scripts ran on the final layouts (at 4ed8326 unless
noted):

====================  =======  =====================================================
check                 result   figure
====================  =======  =====================================================
scan-shift            pass     every chain of both final netlists shifted in Icarus
scan-shift-fails      pass     chain 2 of the partition broken, the check fails
idle-power            pass     13.3% of full load (limit 15%)
check-targets         pass     SLVT 3.2% (partition), 3.4% (block); start 58.0%
clock report, port    fail     func passes (core_clk 184 to 262 ps, skew 47 ps);
                               shift finds no clock arrival through the clock gates
clock report, top     fail     core_clk skew 140.1 ps at the slow corner (limit 100);
                               shift as for the partition
flat-timing           fail     func slow -181.6 ps, func fast hold -34.2 ps,
                               shift hold -427.2 ps; fails on a bad input
====================  =======  =====================================================

Flat timing reads both levels' final netlists and SPEF in one session. Its
worst paths are the north ports' request inputs into the partition FIFOs
(-181.6 ps), which neither level's own run sees whole. At the top the
``req_ready`` budget counts from the p_clk pin, since sign-off's mean
arrival leaves the partitions' registers out.

4 Not run or not judged
=======================

The timing ECO did not run at either level. ``make signoff`` was not run as
one command; its steps were run one by one in the order it gives. LVS on
ASAP7 traces metal to cell pins only, and the top's run traces the
partitions to their pins and not inside.
