======================================
Todmorden-SAM interface specification
======================================

Todmorden-SAM takes memory requests from eight host ports, splits each
request into aligned 64-byte bursts, maps every burst to one of sixteen
channel queues through a programmable XOR hash, and sends the resulting
commands to the channel controllers under credit flow control. This document
gives everything that is seen at the ports and registers of ``sam_top`` and of
its partition ``sam_port``. It is the reference for the testbench and the
reference model.

1 Clocks
========

The block has the clocks below. All periods are nominal. No clock may run
faster. Any clock may run slower, at any ratio to the others; the cycle
counts and minimum lengths of sections 5 to 7 hold at the nominal periods.

==============  =========  ===================================================
clock           period     notes
==============  =========  ===================================================
``core_clk``    941 ps     partitions, crossbar, queue write sides
``cfg_clk``     1882 ps    ``core_clk`` divided by two inside the block,
                           forwarded on ``cfg_clk_out``
``p_clk0..7``   941 ps     one per host port, asynchronous to every other
``mem_clk``     1000 ps    queue read sides, credit counters, channel outputs
``scan_clk``    10 ns      shift mode only
==============  =========  ===================================================

The AXI4-Lite master must run on ``cfg_clk_out``. Its inputs are sampled and
its outputs launched on the rising edge of ``cfg_clk_out``. ``cfg_clk_out``
is held low while ``core_rst_n`` is asserted and starts toggling after the
reset is released.

2 Ports of ``sam_top``
======================

The top-level ports are listed below by interface. Every signal is active
high unless its name ends in ``_n``.

2.1 Host request ports
----------------------

Each host port ``i`` (0 to 7) has the signals below, all on ``p_clk<i>``.

=====================  ===  =====  ===========================================
port                   dir  width  description
=====================  ===  =====  ===========================================
``p_clk<i>``           in   1      forwarded port clock
``p_rst_n<i>``         in   1      port reset, asynchronous assertion
``p<i>_req_valid``     in   1      request valid
``p<i>_req_ready``     out  1      request ready
``p<i>_req_addr``      in   40     byte address; bits 5 to 0 are ignored
``p<i>_req_len``       in   2      number of 64-byte bursts minus one
``p<i>_req_write``     in   1      1 for a write, 0 for a read
``p<i>_req_tag``       in   12     host tag, returned in every command
``p<i>_req_parity``    in   1      even parity over the 56 request bits
=====================  ===  =====  ===========================================

A request is accepted on a rising edge of ``p_clk<i>`` at which both
``p<i>_req_valid`` and ``p<i>_req_ready`` are 1. The valid/ready handshake
follows the usual rules: the host may not withdraw a valid request, and
``p<i>_req_ready`` may rise or fall without regard to ``p<i>_req_valid``.

The parity bit is correct when the exclusive OR of all 56 bits (address,
length, write, tag and parity) is 0. A request with bad parity is accepted,
produces no command, and increments the port's error counter (section 5).

2.2 Channel ports
-----------------

Each channel ``c`` (0 to 15) has the signals below, all on ``mem_clk``.

=====================  ===  =====  ===========================================
port                   dir  width  description
=====================  ===  =====  ===========================================
``ch<c>_cmd_valid``    out  1      one command this cycle
``ch<c>_cmd_data``     out  64     command word (section 3)
``ch<c>_credit``       in   1      one-cycle pulse returning one slot
=====================  ===  =====  ===========================================

A command is transferred in every ``mem_clk`` cycle in which
``ch<c>_cmd_valid`` is 1. There is no ready signal. The block sends a command
only while the number of commands that it has sent and not yet had credited is
below the channel's credit depth (section 5.4). Each ``ch<c>_credit`` pulse
returns one slot. A command counts as outstanding from the ``mem_clk`` edge
that launches it, and a credit sampled at an edge lets the next command
launch at the second edge after it. A credit that arrives when no command is
outstanding is ignored.

2.3 Configuration port
----------------------

The configuration port is an AXI4-Lite slave on ``cfg_clk_out``, with a
12-bit address and 32-bit data. The ``cfg_`` signals are listed below.

========================================  ===  =====  ========================
port                                      dir  width  note
========================================  ===  =====  ========================
``cfg_clk_out``                           out  1      forwarded ``cfg_clk``
``cfg_awvalid``, ``cfg_awready``          in,  1
                                          out
``cfg_awaddr``                            in   12
``cfg_wvalid``, ``cfg_wready``            in,  1
                                          out
``cfg_wdata``                             in   32
``cfg_wstrb``                             in   4      ignored
``cfg_bvalid``, ``cfg_bready``            out, 1
                                          in
``cfg_bresp``                             out  2
``cfg_arvalid``, ``cfg_arready``          in,  1
                                          out
``cfg_araddr``                            in   12
``cfg_rvalid``, ``cfg_rready``            out, 1
                                          in
``cfg_rdata``                             out  32
``cfg_rresp``                             out  2
========================================  ===  =====  ========================

The slave handles one write and one read at a time. The write address and
write data may arrive in either order or together. The response is sent once
both have been accepted, and the next write address is accepted from the
cycle after the one in which the response is taken. Reads are handled the
same way. A write and a read are independent of each other, and their order
is free. Bits 1 and 0 of an address are ignored. Every write writes the whole
word.

The response codes are OKAY (00) for a completed access, SLVERR (10) for a
refused hash matrix write (section 5.2) and DECERR (11) for an address that
holds no register. A refused or decoded-out write changes nothing, and a read
from an unused address returns 0. A write to a read-only register gets OKAY
and changes nothing.

2.4 Clocks, resets and test
---------------------------

The remaining ports are listed below.

=================  ===  =====  ===============================================
port               dir  width  description
=================  ===  =====  ===============================================
``core_clk``       in   1      core clock
``mem_clk``        in   1      memory clock
``core_rst_n``     in   1      core and configuration reset
``mem_rst_n``      in   1      memory-side reset
``scan_clk``       in   1      scan shift clock
``scan_mode``      in   1      0 in functional mode
``scan_en``        in   1      0 in functional mode
``scan_in``        in   36     scan chain inputs
``scan_out``       out  36     scan chain outputs
=================  ===  =====  ===============================================

In functional use ``scan_mode`` and ``scan_en`` are held at 0 and
``scan_clk`` and ``scan_in`` may be left at 0. With ``scan_mode`` at 1 and
``scan_en`` at 0, every clock root takes ``scan_clk`` and the block works as in
functional mode on that clock. Resets must be applied with ``scan_mode`` at 0,
because shift mode holds every synchronous reset released. The scan chains are described
in the plan.

3 Command word
==============

Every burst becomes one 64-bit command. Its fields are listed below.

=========  =================  ================================================
bits       field              value
=========  =================  ================================================
63         parity             even parity: bit 63 is the XOR of bits 62 to 0
62 to 48   reserved           0
47 to 46   burst              index ``k`` of the burst within its request
45 to 43   port               host port number
42         write              request's write bit
41 to 30   tag                request's tag
29 to 13   row                address bits 39 to 23 of the burst
12 to 7    column             address bits 22 to 17 of the burst
6 to 5     bank group         hashed (section 4)
4 to 3     bank               hashed
2 to 1     stack ID           hashed
0          pseudo-channel     hashed
=========  =================  ================================================

The channel number is not in the command. It is the queue, and so the
``ch<c>`` port, that the command leaves on.

4 Burst split and hash
======================

A request with length field ``len`` becomes ``len + 1`` bursts, ``k`` = 0 to
``len``. The burst address ``B`` of burst ``k`` is address bits 39 to 6 plus
``k``, modulo 2\ :sup:`34`. Address bits 5 to 0 are ignored.

The burst address ``B`` (bits 33 to 0, which are request address bits 39 to
6) is split into fixed fields. Their places are listed below.

================  ==========  ===============  ===============================
field             width       bits of ``B``    request address bits
================  ==========  ===============  ===============================
channel           4           3 to 0           9 to 6
pseudo-channel    1           4                10
bank group        2           6 to 5           12 to 11
bank              2           8 to 7           14 to 13
stack ID          2           10 to 9          16 to 15
column            6           16 to 11         22 to 17
row               17          33 to 17         39 to 23
================  ==========  ===============  ===============================

The 23 row and column bits form the vector ``RC`` = {row, column}, with the
column in ``RC`` bits 5 to 0 and the row in bits 22 to 6. The eleven hashed
bits are numbered ``h`` = 0 to 10 as channel bits 0 to 3, pseudo-channel,
stack ID bits 0 and 1, bank group bits 0 and 1, and bank bits 0 and 1. Each
hashed bit is its own field bit XOR the parity of ``RC`` under its mask row::

    hashed[h] = field[h] ^ (^(RC & HASH_MASK[h]))

Row and column pass unchanged, so the map is one-to-one for every mask
setting, and two distinct burst addresses never give one channel, bank, row
and column. With every mask row at 0, the reset value, the map is the
identity.

5 Registers
===========

The registers are listed below. Addresses are byte addresses. Reserved bits
read as 0 and ignore writes.

==============  =================  ====  ==========  =========================
address         name               kind  reset       content
==============  =================  ====  ==========  =========================
0x000           ``ID``             RO    0x53414D01  block identifier
0x004           ``PORT_ENABLE``    RW    0x00        bit ``i`` enables port i
0x008           ``PORT_IDLE``      RO    0xFF        bit ``i``: port i is
                                                     disabled and idle
0x00C           ``HASH_STATUS``    RO    0x1         bit 0: a hash write is
                                                     allowed now
0x040 + 4i      ``PORT_ERR<i>``    WC    0           bits 15 to 0: requests
                                                     of port i with bad
                                                     parity, saturating at
                                                     0xFFFF; any write clears
0x080 + 4h      ``HASH_MASK<h>``   RW    0           bits 22 to 0: mask row
                                                     ``h`` (0 to 10); writes
                                                     are checked (5.2)
0x0C0 + 4c      ``CREDIT_DEPTH<c>``RW    8           bits 5 to 0: slots of
                                                     channel c's controller
                                                     (1 to 63); 0 stops the
                                                     channel
==============  =================  ====  ==========  =========================

5.1 Port enable and idle
------------------------

A disabled port holds ``p<i>_req_ready`` at 0 and accepts nothing. Requests
that were accepted before the disable took effect are processed in full.
From the 21st rising edge of ``p_clk<i>`` after the ``cfg_clk_out`` edge
that takes the write response, a disabled port's ``p<i>_req_ready`` is 0 and
an enabled port's is 1 while its FIFO has room. The enable crosses by a
four-phase handshake, so a change written while the previous one is still
crossing waits for it.

``PORT_IDLE`` bit ``i`` is 1 only when all of the following hold: the port is
disabled, its ``p_clk`` side has acknowledged that ``p<i>_req_ready`` is held
at 0, every request accepted before that has been read from the port FIFO,
and no burst of the port is in the split, hash or table stages or in a skid
slot. The bit rises within 250 ``core_clk`` cycles of the later of the
disable's write response and the queue write of the port's last burst. Once
set while the port stays disabled, the bit stays set. It falls in
the cycle after ``PORT_ENABLE`` bit ``i`` is written to 1. The acknowledgement
needs running ``p_clk<i>``, so a port whose host clock is stopped never
reports idle.

5.2 Hash matrix writes
----------------------

A write to a ``HASH_MASK`` register is accepted only when ``PORT_ENABLE`` is 0
and ``PORT_IDLE`` is 0xFF at the time of the write, which ``HASH_STATUS``
bit 0 shows. Any other write to ``HASH_MASK`` gets SLVERR and leaves the
matrix unchanged. An accepted write reaches every partition before any port
can accept a request again, so every burst is hashed with one matrix. Reading
``HASH_MASK`` always gives the current row with OKAY.

5.3 Error counters
------------------

``PORT_ERR<i>`` counts requests of port ``i`` whose parity check failed,
saturating at 0xFFFF. A write of any value to it clears it, with OKAY. If a
clearing write and a count fall in one cycle, the counter reads 1 afterwards.

5.4 Credit depth
----------------

``CREDIT_DEPTH<c>`` is the number of command slots of channel ``c``'s
controller. The ``mem_clk`` side holds its own copy of the 16 depths, which
is refreshed from the registers continuously and holds their values again
before the first command after a ``mem_rst_n``. A write takes effect on the
``mem_clk`` side within 24 ``mem_clk`` cycles of its write response, and at no time is a value other than the old or the new one
used. The block sends on channel ``c`` only while its outstanding count is
below the depth in use. Lowering the depth below the outstanding count stops
the channel until enough credits return. A depth of 0 stops the channel.

After ``core_rst_n`` alone, the registers return to 8 and the ``mem_clk``
side's copy follows within 24 ``mem_clk`` cycles of the end of the reset. The
outstanding counts are not changed by ``core_rst_n``.

6 Ordering and latency
======================

6.1 Order
---------

The cases in which requests can meet on one address or resource, and their
outcome, are listed below.

===============================================  =============================
case                                             outcome
===============================================  =============================
bursts of one port to one channel                leave on the channel in
                                                 acceptance order, and a
                                                 request's bursts in order of
                                                 ``k``
one address from one port, twice                 two commands, in acceptance
                                                 order (same channel)
one address from two ports                       two commands, order free
bursts of one port to two channels               order between channels free
two ports contending for one queue               round-robin among the ports
                                                 with a waiting burst; order
                                                 free, no port waits more
                                                 than seven other grants
one tag used by two outstanding requests         both processed; tags are not
                                                 checked for reuse
table full                                       ``req_ready`` falls once the
                                                 port FIFO fills; nothing is
                                                 lost
queue full                                       bursts wait in the port's
                                                 slot and table
hash write while traffic runs                    refused with SLVERR
                                                 (section 5.2)
credit depth written while commands are          new limit applies from the
outstanding                                      transfer; nothing is lost
===============================================  =============================

6.2 Latency and throughput
--------------------------

A command leaves at the ``mem_clk`` edge after which ``ch<c>_cmd_valid`` is 1
with it.

Without contention, and after the block has held no request or command for
20 ``core_clk`` cycles, which closes every gate, the first
burst of an accepted request is written into its queue at most 13
``core_clk`` cycles after the ``p_clk`` edge that accepted it. The queue
write is not visible at the ports. The read side puts a command on
``ch<c>_cmd_data`` no earlier than three ``mem_clk`` periods after its queue
write, so a bench that measures at the channel ports and subtracts three
``mem_clk`` periods obtains an upper bound of the queue-write latency.

Without contention, and after the block has held no request or command for
20 ``core_clk`` cycles, which closes every gate, the first
command of an accepted request leaves on ``ch<c>_cmd_valid`` no earlier than
10.26 ns after the ``p_clk`` edge that accepted it, at the nominal clock
periods. The lower bound holds because both regional gates take one cycle to
open.

A queue holds 64 commands. While a queue holds a command and its channel's
outstanding count is below the depth in use, the read side sends one command
in every ``mem_clk`` cycle.

Each port takes one burst per ``core_clk`` cycle while its FIFO holds a
request. With eight ports continuously valid under uniformly hashed addresses
and credits returned within eight ``mem_clk`` cycles at a depth of 8, the
block sustains at least 7.95 bursts per ``core_clk`` cycle.

7 Resets
========

Each reset is asserted asynchronously and released inside the block through a
two-stage synchronizer in each domain that it covers. The read sides of the
port FIFOs and the queues take it through one more register, so it stops
their reads at a clock edge. The effect of each reset alone, and its minimum
assertion time, are given below. The minimum lengths assume that the clocks
of both ends of every FIFO and queue that the reset covers run at their
nominal periods through it.

=================  ==================  =======================================
reset              minimum length      effect when asserted alone
=================  ==================  =======================================
``core_rst_n``     16 ``core_clk``     partitions' ``core_clk`` logic, the
                   cycles              crossbar, the register file (all
                                       registers to reset values), every port
                                       FIFO and every queue (pointers and
                                       contents) are reset. Requests in port
                                       FIFOs, tables and slots and commands in
                                       queues are discarded. Channel output
                                       registers and outstanding counts keep
                                       their state; a command whose credit was
                                       taken still leaves.
``mem_rst_n``      8 ``mem_clk``       every queue (pointers and contents),
                   cycles              the credit counters and the channel
                                       output registers are reset. Commands in
                                       queues are discarded. A burst granted
                                       at the first ``core_clk`` edge after
                                       the assertion is discarded with them.
                                       Bursts in the partitions wait and are
                                       sent after the reset. The channel
                                       controllers are reset by the same
                                       signal.
``p_rst_n<i>``     8 ``p_clk<i>``      port i's FIFO (pointers and contents)
                   cycles              is reset. Requests still in the FIFO are
                                       discarded. Requests read from it up to
                                       the first ``core_clk`` edge after the
                                       assertion are processed in full.
=================  ==================  =======================================

While any reset that covers either end of a port FIFO or a queue is asserted,
and until its release has passed the synchronizers at both ends, that FIFO
or queue takes no transfer: ``p<i>_req_ready`` is 0, and after the first
edge of the reset on its clock, a port FIFO is not read and a queue is
neither written nor read. An edge that falls within a register's setup time
of the assertion counts as before it. The first access after a reset ends
is accepted as soon as ``p<i>_req_ready`` is 1. ``p<i>_req_ready`` falls as
soon as a reset covering the port FIFO is asserted, without waiting for a
clock edge. ``ch<c>_cmd_valid`` is 0 from the first ``mem_clk`` edge after
``mem_rst_n`` is asserted. A command whose credit was taken up to the first
``mem_clk`` edge after ``core_rst_n`` asserted leaves by the second
``mem_clk`` edge after the assertion.

The reset values seen at the outputs are ``p<i>_req_ready`` = 0,
``ch<c>_cmd_valid`` = 0, ``cfg_awready`` = ``cfg_wready`` = ``cfg_arready``
= 0 while ``core_rst_n`` is asserted, and ``cfg_bvalid`` = ``cfg_rvalid`` =
0.

8 Ports of ``sam_port``
=======================

The partition ``sam_port`` is hardened and placed eight times. Its ports are
listed below. The top ties ``port_id`` to the instance number and connects
the partition's host port to ``p<i>_*``, ``p_clk<i>`` and ``p_rst_n<i>``.

====================  ===  =====  ============================================
port                  dir  width  description
====================  ===  =====  ============================================
``core_clk``          in   1      ungated core clock from the top's trunk
``core_rst_n``        in   1      raw core reset
``p_clk``             in   1      host port clock
``p_rst_n``           in   1      raw host port reset
``port_id``           in   3      partition number, tied on the top
``req_valid``         in   1      host request, as ``p<i>_req_valid``
``req_ready``         out  1      as ``p<i>_req_ready``
``req_addr``          in   40
``req_len``           in   2
``req_write``         in   1
``req_tag``           in   12
``req_parity``        in   1
``slot_valid``        out  16     bit q: slot for queue q holds a command
``slot_cmd``          out  784    bits 49q+48 to 49q: command in slot q,
                                  its bit 63 then bits 47 to 0
``slot_grant``        in   16     bit q: queue q takes slot q at this edge
``cfg_enable``        in   1      port enable (``core_clk``)
``cfg_hash_write``    in   1      one-cycle hash row write strobe
``cfg_hash_row``      in   4      row number, 0 to 10
``cfg_hash_data``     in   23     row value
``stat_idle``         out  1      disabled and idle (section 5.1)
``stat_parity_error`` out  1      one-cycle pulse for each bad request
``scan_mode``         in   1      shift mode select
``scan_en``           in   1      scan enable
``scan_in``           in   4      chains 0 to 2 on ``core_clk``, 3 on
                                  ``p_clk``
``scan_out``          out  4
====================  ===  =====  ============================================

``slot_valid`` and ``slot_cmd`` come straight from registers. The reserved
field of the command word (bits 62 to 48) is zero in every command and does
not cross the partition boundary. A slot whose ``slot_grant`` bit is 1 at a
rising edge of ``core_clk`` is empty after that edge and stays empty for at
least one cycle. The top raises ``slot_grant``
bit q only while ``slot_valid`` bit q is 1. All ``cfg_`` and ``stat_``
signals are on ``core_clk``; the top moves them to and from ``cfg_clk``.
At the partition the 20 ``p_clk`` cycles of section 5.1 count from the
``core_clk`` edge at which ``cfg_enable`` changes, and ``stat_idle`` falls at
the first ``core_clk`` edge at which ``cfg_enable`` is 1.
