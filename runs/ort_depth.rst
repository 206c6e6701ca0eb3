=============================
Table depth and cell count
=============================

``ORT_DEPTH`` sizes the block. The requirement is the depth between 32 and 96
that brings the placed total, eight partitions and the top's own logic,
nearest 208,000 cells. The counts below are from the project's flow.

==========  ================  =============  ==========================
depth       synthesized       placed         note
==========  ================  =============  ==========================
32          15,632            not recorded   run before scan and A2
63          21,719            22,652         with scan
64          21,848            22,763         with scan
68          23,372            24,097         with scan
96          29,119            not recorded   run before scan and A2
==========  ================  =============  ==========================

Placed counts leave out taps. Any depth above 64 widens every table index from
six to seven bits, so 65 costs about 1,300 cells more than 64, not the 220 of
one entry. The top's own logic placed at 25,303 cells, 1,549 of them ties on
the queue macros' write-mask and reserved data pins and about 4,900 repair
buffers.

The totals are then 218,079 cells at depth 68, about 213,000 at 65, 207,407
at 64 and 206,519 at 63. Depth 64, the planned value, is nearest (0.3% under
208,000) and was chosen.
The top's count is 56% above its planned 16,000, mostly ties and repair
buffers, and is reported as it is.
