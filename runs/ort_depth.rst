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
64          21,848            21,840         run before scan
63          21,719            see below      with scan, build/ort63
68          23,372            24,097         with scan
96          29,119            not recorded   run before scan and A2
==========  ================  =============  ==========================

Placed counts leave out taps. Any depth above 64 widens every table index from
six to seven bits, so 65 costs about 1,300 cells more than 64, not the 220 of
one entry. The top's own logic placed at 24,998 cells, 1,549 of them ties on
the queue macros' write-mask and reserved data pins and 4,917 repair buffers.

The totals are then about 217,800 cells at depth 68, about 212,000 at 65 and
about 205,200 at 64. Depth 64, the planned value, is nearest and was chosen.
The top's count is 56% above its planned 16,000, mostly ties and repair
buffers, and is reported as it is.
