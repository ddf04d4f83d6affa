=====================
Whiting-FDP Interface
=====================

1. Conventions
==============

Whiting-FDP connects to the link layer through a 512-bit ingress port and a
512-bit egress port, to the memory fabric through a memory request port and a
memory response port, and to software through an APB4 port. This document
gives the ports of ``fdp_top`` and ``fdp_slice``, the message layouts, the
registers, and each rule that can be observed at the ports.

A transfer on a valid and ready pair takes place at a rising edge of its clock
at which both are 1. The sender holds valid and the payload until the transfer
takes place, except where section 12 says otherwise. Bit ranges are written
[high:low]. ``srcid`` is the 12-bit source ID of a request, its slice is
``srcid[1:0]`` and its local index within the slice is ``srcid[9:2]``.

2. Top-level ports
==================

The link ingress port carries the flits from the link layer.

==================  =====  =====  =====  ======================================
Port                Dir    Bits   Clock  Description
==================  =====  =====  =====  ======================================
``rx_valid``        in     1      clk    A beat is offered.
``rx_ready``        out    1      clk    The port can take a beat.
``rx_sof``          in     1      clk    The beat is beat 0 of a flit.
``rx_data``         in     512    clk    Four slots of the flit (section 4.1).
==================  =====  =====  =====  ======================================

The link egress port carries completions to the link layer.

==================  =====  =====  =====  ======================================
Port                Dir    Bits   Clock  Description
==================  =====  =====  =====  ======================================
``tx_valid``        out    1      clk    A beat is offered.
``tx_ready``        in     1      clk    The link layer can take a beat.
``tx_sof``          out    1      clk    The beat is beat 0 of a flit.
``tx_data``         out    512    clk    Four slots of the flit (section 4.1).
==================  =====  =====  =====  ======================================

The memory request port issues permitted requests to the memory fabric.

==================  =====  =====  =====  ======================================
Port                Dir    Bits   Clock  Description
==================  =====  =====  =====  ======================================
``mreq_valid``      out    1      clk    A request is offered.
``mreq_ready``      in     1      clk    The fabric can take a request.
``mreq_write``      out    1      clk    1 for a write, 0 for a read.
``mreq_addr``       out    40     clk    Line address, byte address bits [45:6].
``mreq_tag``        out    10     clk    ``{epoch[1:0], slice[1:0], slot[5:0]}``.
``mreq_data``       out    512    clk    Write data, 0 for a read.
==================  =====  =====  =====  ======================================

The memory response port returns one response for each request.

==================  =====  =====  =====  ======================================
Port                Dir    Bits   Clock  Description
==================  =====  =====  =====  ======================================
``mrsp_valid``      in     1      clk    A response is offered.
``mrsp_ready``      out    1      clk    1 whenever the core is out of reset.
``mrsp_write``      in     1      clk    Not used. The slot records the request's type.
``mrsp_err``        in     1      clk    The memory access failed (MEMERR).
``mrsp_tag``        in     10     clk    Tag of the request, returned unchanged.
``mrsp_data``       in     512    clk    Read data. Ignored for a write.
==================  =====  =====  =====  ======================================

The APB4 port programs the tables and registers (section 9).

==================  =====  =====  =====  ======================================
Port                Dir    Bits   Clock  Description
==================  =====  =====  =====  ======================================
``apb_psel``        in     1      pclk   Select.
``apb_penable``     in     1      pclk   Access phase.
``apb_pwrite``      in     1      pclk   1 for a write.
``apb_paddr``       in     16     pclk   Byte address.
``apb_pwdata``      in     32     pclk   Write data.
``apb_pstrb``       in     4      pclk   Write strobes. Must be 4'hF on a write.
``apb_pprot``       in     3      pclk   Ignored.
``apb_prdata``      out    32     pclk   Read data.
``apb_pready``      out    1      pclk   The transfer completes.
``apb_pslverr``     out    1      pclk   The transfer failed and had no effect.
==================  =====  =====  =====  ======================================

The clock, reset and test ports are listed below.

==================  =====  =====  =====  ======================================
Port                Dir    Bits   Clock  Description
==================  =====  =====  =====  ======================================
``clk``             in     1             Core clock, 1.0 GHz.
``rst_n``           in     1             Core reset, active low, synchronised into ``clk`` (section 12).
``pclk``            in     1             APB clock, 100 MHz, asynchronous to ``clk``.
``presetn``         in     1             APB reset, active low, synchronised into ``pclk`` (section 12).
``test_mode``       in     1             0 in ``func``, 1 in ``shift``. Static.
``scan_en``         in     1             0 in ``func``, 1 in ``shift``.
``scan_in``         in     20     both   Chain inputs. Bits [18:0] on ``clk``, bit 19 on ``pclk``.
``scan_out``        out    20     both   Chain outputs, numbered as ``scan_in``.
==================  =====  =====  =====  ======================================

3. Slice ports
==============

All slice ports are on ``clk`` and are registered inside the slice, and every
top signal to or from a slice is registered in the top. A bus that the slice
drives on a grant carries zeros in each cycle in which it is not driven,
because the top ORs it with the buses of other slices. Edge numbers E0 to E9
are those of Whiting-FDP Specification, section 3. The clock, reset and test
ports are listed below.

=======================  =====  =====  ========================================
Port                     Dir    Bits   Description
=======================  =====  =====  ========================================
``clk``                  in     1      Core clock.
``rst_n``                in     1      Synchronous reset, active low, from a register of the top's core reset. Each unit of the slice registers it once more.
``test_mode``            in     1      As the top's port.
``scan_en``              in     1      As the top's port.
``scan_in``              in     4      Scan chain inputs of the slice.
``scan_out``             out    4      Scan chain outputs of the slice.
=======================  =====  =====  ========================================

The ingress ports take one request a cycle while the top holds a credit for
the slice. The top has four credits for each slice after reset. ``ing_credit``
is 1 in the cycle after a request leaves its entry for the check, but the
entry's write data is read until E5. The top therefore registers a returned
credit before it sends on it. A request sent on that credit is on ``ing_``
two cycles after the one in which ``ing_credit`` is 1, or later.

=======================  =====  =====  ========================================
Port                     Dir    Bits   Description
=======================  =====  =====  ========================================
``ing_valid``            in     1      A request is present.
``ing_write``            in     1      1 for a write.
``ing_unmapped``         in     1      ``srcid[11:10]`` did not match ``SRC_WINDOW``.
``ing_srcid``            in     12     Source ID.
``ing_tag``              in     16     Requester tag.
``ing_addr``             in     40     Line address.
``ing_data``             in     512    Write data, valid with ``ing_write``. Shared by the two slices of a side, so at most one write a side a cycle.
``ing_credit``           out    1      1 for one cycle for each ingress entry freed.
=======================  =====  =====  ========================================

The memory request ports are pulled by the top with registered grants. The top
counts the announcements of each slice and grants one slice a cycle. A slice
that registers a grant pops the head of its request queue onto ``mrq_``, so
``mrq_valid`` is 1 two cycles after ``mrq_grant`` is 1. A rejected or denied
request is announced too, and a grant that finds the queue empty is dropped
with zeros on ``mrq_``. The top ORs the buses of the two slices of a side.

=======================  =====  =====  ========================================
Port                     Dir    Bits   Description
=======================  =====  =====  ========================================
``mrq_avail``            out    1      1 for one cycle for each request in the compare stage (after E3), whatever its outcome.
``mrq_grant``            in     1      Grant, one slice a cycle.
``mrq_valid``            out    1      A request is driven.
``mrq_write``            out    1      1 for a write.
``mrq_addr``             out    40     Line address.
``mrq_slot``             out    6      Response slot.
``mrq_data``             out    512    Write data, 0 for a read.
=======================  =====  =====  ========================================

The top drives one response bus from one register to all four slices.
``rsp_valid`` is set only for the slice named by the tag, and the other
fields are shared by all four. A slice takes a response only with its own
``rsp_valid`` and always accepts it.

=======================  =====  =====  ========================================
Port                     Dir    Bits   Description
=======================  =====  =====  ========================================
``rsp_valid``            in     1      A response for this slice.
``rsp_err``              in     1      Memory error. Shared by all slices.
``rsp_slot``             in     6      Response slot. Shared by all slices.
``rsp_data``             in     512    Read data. Shared by all slices.
=======================  =====  =====  ========================================

The completion ports are pulled by the top in the same way as the request
ports, and ``cpl_valid`` is 1 two cycles after ``cpl_grant`` is 1. Each
announced completion is waiting when its grant arrives. The top ORs the
completion buses of all four slices into one register. The completion of a
charged request releases its credit and its slot in the cycle in which
``cpl_valid`` is 1 for it.

=======================  =====  =====  ========================================
Port                     Dir    Bits   Description
=======================  =====  =====  ========================================
``cpl_avail``            out    1      1 for one cycle for each completion that enters the slice's completion buffer.
``cpl_grant``            in     1      Grant, one slice a cycle.
``cpl_valid``            out    1      A completion is driven.
``cpl_dstid``            out    12     Destination ID, the request's ``srcid``.
``cpl_tag``              out    16     Requester tag.
``cpl_status``           out    3      Status (section 7).
``cpl_read``             out    1      1 for a read request.
``cpl_data``             out    512    Read data for a read with status OK or MEMERR, 0 otherwise.
=======================  =====  =====  ========================================

The configuration ports carry one access at a time from the configuration
master in the top, which waits for ``cfg_done`` before it starts the next.
With ``cfg_valid`` in cycle c, ``cfg_done`` is 1 in cycle c+3. While the slice
clears its tables after reset, it answers in cycle c+2 with ``cfg_err`` and
the access has no effect. Each access takes the slice's check for two cycles
(section 8.6).

=======================  =====  =====  ========================================
Port                     Dir    Bits   Description
=======================  =====  =====  ========================================
``cfg_valid``            in     1      One-cycle pulse that starts an access.
``cfg_write``            in     1      1 for a write.
``cfg_sel``              in     2      Target: 0 ``POOL_SIZE``, 1 permission table, 2 credit table. Value 3 gives ``cfg_err``.
``cfg_index``            in     9      ``{local index, half}`` for permission, ``{0, local index}`` for credit.
``cfg_wdata``            in     32     Write data.
``cfg_done``             out    1      One-cycle pulse that ends the access.
``cfg_err``              out    1      The access failed and had no effect. Valid with ``cfg_done``.
``cfg_rdata``            out    32     Read data, valid with ``cfg_done``. 0 for a write or an error.
``cfg_region_shift``     in     6      ``CTRL.REGION_SHIFT``, static between writes. The slice registers it.
``cfg_ready``            out    1      1 once the slice has cleared its tables after reset, 256 cycles after its units leave reset.
=======================  =====  =====  ========================================

4. Flit and message layouts
===========================

4.1 Flits
---------

A flit is 256 bytes in 16 slots of 128 bits, carried as four beats. Slot i is
in beat i/4 at bits [(i%4)*128+127:(i%4)*128], as listed below.

======  ==========  ===========  ===========  ===========
Beat    [127:0]     [255:128]    [383:256]    [511:384]
======  ==========  ===========  ===========  ===========
0       slot 0      slot 1       slot 2       slot 3
1       slot 4      slot 5       slot 6       slot 7
2       slot 8      slot 9       slot 10      slot 11
3       slot 12     slot 13      slot 14      slot 15
======  ==========  ===========  ===========  ===========

Slot 0 is the flit header. It holds the kind of each other slot.

=================  ====================================  ======  ==========
Bits               Field                                 tx      rx
=================  ====================================  ======  ==========
[1:0]              none                                  0       ignored
[2i+1:2i]          kind of slot i, for i = 1 to 15
[127:32]           none                                  0       ignored
=================  ====================================  ======  ==========

The kinds are 0 (empty), 1 (header) and 2 (data). Kind 3 is reserved. It is
never sent, and on rx it is treated as empty.

4.2 Request
-----------

A request is one header slot. A write's data is the four slots after its
header, slot s+1 giving data bits [127:0] up to slot s+4 giving [511:384],
whatever the kinds of those slots say. The header slot is laid out as follows.

===========  ===========  =====================================================
Bits         Field        Value
===========  ===========  =====================================================
[3:0]        opcode       1 read, 2 write
[15:4]       ``srcid``    Source ID
[31:16]      tag          Requester tag, returned in the completion
[71:32]      addr         Line address, byte address bits [45:6]
[127:72]                  Ignored
===========  ===========  =====================================================

4.3 Completion
--------------

A completion is one header slot, followed by four data slots exactly when the
request was a read and the status is OK or MEMERR. The data slots are ordered
as for a write. The header slot is laid out as follows.

===========  ===========  =====================================================
Bits         Field        Value
===========  ===========  =====================================================
[3:0]        opcode       8
[15:4]       dstid        The request's ``srcid``
[31:16]      tag          The request's tag
[34:32]      status       Section 7
[35]         read         1 for a read request
[36]         data         1 when four data slots follow
[127:37]                  0
===========  ===========  =====================================================

5. Link ports
=============

5.1 Ingress framing and decoding
--------------------------------

A beat with ``rx_sof`` at 1 is beat 0 of a new flit, and the next three beats
accepted are beats 1 to 3. Beats of a flit can be separated by cycles without
a transfer. A beat with ``rx_sof`` at 1 that arrives before beat 3 ends the
previous flit and starts a new one.

Each header slot (kind 1) is decoded as a request, unless it lies in the data
of a write. A write header claims the four slots after it, whatever their
kinds. A malformed header claims no slots, and the slots after it are decoded
by their own kinds. A request is taken when the beat holding its last slot is
accepted, and ``SRC_WINDOW`` is applied as it stands in the next cycle. The
requests of one slice are sent to it in slot order, one a cycle and only on an
ingress credit. Requests of different slices are not ordered.

The following are dropped without a completion and counted once each in
``MALFORMED_COUNT``. Up to four are counted in one cycle.

=================================================================  ============
Case                                                               Counted as
=================================================================  ============
Header slot with an opcode other than 1 or 2                       one message
Write header in slots 12 to 15                                     one message
Write whose data slots are cut off by an early ``rx_sof``          one message
Beat accepted after beat 3 without ``rx_sof``                      one beat
Beat accepted before the first ``rx_sof`` after a core reset       one beat
=================================================================  ============

Data and empty slots that do not belong to a write are ignored and not
counted.

5.2 Ingress buffering and ``rx_ready``
--------------------------------------

The requests of a beat that cannot be sent to their slices at once are held
in one of three rows, which are shared by all slices and hold one beat each.
The data of a write is held in one of two shared entries. A slice takes its
oldest held request first, and a request of the current beat only when no row
holds one for it. A row is freed one cycle after its last request is sent,
and rows are freed in the order in which they were filled.
When both slices of a side have a write to send in one cycle, the one that
lost the previous such conflict sends and the other waits a cycle.

``rx_ready`` is a register. It is 1 after an edge only when, counting the rows
and write-data entries held after that edge, one of each is free for the beat
accepted at that edge, if any, and one more for the next beat, and
``core_ready`` is 1. Apart from resets, ``rx_ready`` therefore falls only
when the rows fill, because requests arrive for one slice faster than one a
cycle or faster than the slice checks them.

5.3 Egress packing
------------------

Completions are packed into flits in the order in which the top takes them
from the slices, from slot 1 on and with no empty slot between them. A
completion never crosses a flit boundary. A flit is closed when it is full,
when the next completion does not fit, or when no completion is announced by
a slice or on its way to the top and the buffer has room. Each flit sent
holds at least one completion. Unused slots are of kind 0 and all zero, and slot 0 bits [1:0]
and [127:32] are 0. Which completions share a flit is otherwise free, and a
testbench must not depend on it.

Flits are sent in the order in which they were closed. ``tx_sof`` is 1 on
beat 0. Once beat 0 has been offered, ``tx_valid`` stays 1 until beat 3 has
been accepted, unless a core reset cuts the flit short (section 12.1). Cycles
without a transfer can occur between flits.

The egress buffer holds 32 flits. While ``tx_ready`` is low the buffer fills,
the top stops taking completions from the slices, and the slices hold them in
their response slots. Nothing is lost.

6. Memory ports
===============

A request is issued on ``mreq_`` with the tag ``{epoch, slice, slot}``. A
tag is not issued again until the response for it has been accepted or a core
reset has changed the epoch. At most 256 requests of one epoch are
outstanding. The fabric returns exactly one response for each request, with
the tag unchanged, in any order. The top takes requests from the slices round
robin, one a cycle, and keeps the order of each slice.

``mrsp_ready`` is 1 whenever the core is out of reset, including the drain
interval, and the device accepts one response each cycle. An accepted
response is handled as follows.

============================================================================  ============================
Response                                                                      Outcome
============================================================================  ============================
``mrsp_tag[9:8]`` differs from the current epoch                              Dropped, ``STALE_COUNT`` + 1
Accepted in the drain interval after a core reset                             Dropped, ``STALE_COUNT`` + 1
Slot ``mrsp_tag[5:0]`` of slice ``mrsp_tag[7:6]`` is not waiting for memory   Ignored, not counted
``mrsp_err`` = 0                                                              Completion with status OK
``mrsp_err`` = 1                                                              Completion with status MEMERR
============================================================================  ============================

For a read with MEMERR the data slots carry whatever ``mrsp_data`` held.

7. Completion status
====================

Each request that is not malformed gets one completion, with one of the
statuses below. The checks are applied in the order of the table, and the
first that applies decides the status.

======  ===========  ========================================  =========  ======
Code    Status       Produced when                             Charged    Data
======  ===========  ========================================  =========  ======
3       UNMAPPED     ``srcid[11:10]`` differs from             no         no
                     ``CTRL.SRC_WINDOW``
2       OVERLIMIT    the source has no credit (section 8.3)    no         no
1       DENIED       the permission bit is 0, or an address    yes        no
                     bit above the region field is 1
0       OK           permitted, memory answered without error  yes        reads
4       MEMERR       permitted, memory answered with           yes        reads
                     ``mrsp_err`` = 1
======  ===========  ========================================  =========  ======

An OK or MEMERR request goes to memory. A DENIED request takes a response slot
and completes without a memory access. UNMAPPED and OVERLIMIT completions go
through a reject queue of four headers and take no slot.

8. Check and charge
===================

8.1 Permission
--------------

Each source has a 64-bit permission word. Bit 2r allows reads and bit 2r+1
allows writes in region r, for r = 0 to 31. The region of a request is
``addr[SHIFT+4:SHIFT]`` of its 40-bit line address, where SHIFT is
``CTRL.REGION_SHIFT`` (0 to 35). A request is permitted when the bit for its
type and region is 1 and no line-address bit above SHIFT+4 is 1.

8.2 Credit state
----------------

The credit table holds four sources a 64-bit word. Word ``index[7:2]``, field
``index[1:0]`` at bits [16f+15:16f] holds the fields below, where index is the
local index. Beside it each source has two counters in flops, and each slice
has a pool counter and a pool size.

=====================  ======  =================================================
Field                  Bits    Meaning
=====================  ======  =================================================
``charged``            6       Charges made, modulo 64. In the table.
``resv``               4       Reserve. In the table.
``cap``                5       Largest pool share. In the table.
``released``           6       Releases made, modulo 64. One a source.
``pool_held``          5       Pool credits held. One a source.
``pool_used``          7       Pool credits held by all sources. One a slice.
``POOL_SIZE``          7       Pool size. One a slice, from APB.
=====================  ======  =================================================

A source uses ``used = (charged - released) mod 64`` credits, of which
``held_reserve = used - pool_held`` are charged to its reserve.

8.3 Charge
----------

A request that is not UNMAPPED is charged as follows.

1. If ``held_reserve < resv``, it is charged to the reserve.
2. Otherwise, if ``pool_held < cap`` and ``pool_used < POOL_SIZE``, it is
   charged to the pool.
3. Otherwise it completes with OVERLIMIT and nothing changes.

A charge adds 1 to ``charged``. A pool charge also adds 1 to ``pool_held``
and to ``pool_used``. The response slot records where the request was charged,
and its credit returns there. DENIED, OK and MEMERR requests are charged.

8.4 Release
-----------

A charged request is released in the cycle in which the slice drives its
completion on ``cpl_``. The release adds 1 to ``released`` and, for a pool
charge, subtracts 1 from ``pool_held`` and from ``pool_used``. UNMAPPED and
OVERLIMIT completions release nothing.

A charge decided in a cycle sees all releases made up to the edge that
starts that cycle. A release made in the same cycle as a charge of the same
source is seen by the next charge. A charge is seen by a request of the same
source checked in the next cycle. At the ports this means that a request
accepted on ``rx_`` after a completion of its source has been accepted on
``tx_`` sees that completion's release. A request accepted earlier may see it
or not. A completion is accepted on ``tx_`` with the beat that holds its header
slot.

8.5 Response slots and reserves
-------------------------------

A slice takes a request into the check only when each of its three queues
(response slots, request queue and reject queue) has more free places than
the requests in flight towards it. Every request in the compare stage counts,
whatever its outcome, and so does a request already decided for that queue
that does not hold its place yet. A charge therefore always finds a slot,
even after reserves have been reprogrammed with charges outstanding.

In each slice the sum of the reserves (``resv_sum``) plus ``POOL_SIZE`` must
stay at or below 64. A write that would break this completes with
``apb_pslverr`` and has no effect (section 9.3). A source with reserve left
therefore always receives a slot once the requests in flight have left.

8.6 Configuration accesses in the check
---------------------------------------

Every access to a slice (``POOL_SIZE``, ``PERM_LO``, ``PERM_HI`` or
``CREDIT``, read or write) takes one issue cycle of the slice's check, ahead
of any waiting request, and no request issues in the cycle after it. An access
therefore costs the slice two issue cycles. The empty cycle is needed because
a credit write lands in the table at the end of the access's compare cycle,
and a request issued in that cycle would read the old word. The table below
gives the point at which each write takes effect.

====================  =========================================================
Write                 Takes effect
====================  =========================================================
``PERM_HI``           at the end of the access's table-read cycle
``CREDIT``            at the end of the access's compare cycle
``POOL_SIZE``         at the end of the access's compare cycle
``PERM_LO``           at the end of the access's compare cycle, in the staging register only
====================  =========================================================

A ``CREDIT`` read returns ``used`` and ``pool_held`` counting every charge
decided before its compare cycle and every release made up to the edge that
starts that cycle.

9. APB registers
================

9.1 Access
----------

Registers are 32 bits wide and word aligned. A transfer completes at the edge
at which ``apb_psel``, ``apb_penable`` and ``apb_pready`` are 1, and
``apb_pready`` is 1 for one cycle a transfer. ``apb_prdata`` is defined only
for a read that completes without an error. A transfer completes with
``apb_pslverr`` at 1, and has no effect, in these cases:

- an address that is not in the map, including one with ``apb_paddr[1:0]``
  not 0,
- a write with ``apb_pstrb`` other than 4'hF,
- a write to ``ID``, ``STATUS``, ``STALE_COUNT`` or ``MALFORMED_COUNT``,
- a write that breaks a field rule of section 9.3,
- an access to a core register while ``STATUS.core_ready`` is 0, and one
  that is pending when the core enters reset (section 12.1).

``ID`` and ``STATUS`` are held in the APB domain and can always be read.
All other registers are core registers. ``apb_pprot`` is ignored.

The wait states of a transfer are listed below, with ``clk`` at 1.0 ns and
``pclk`` at 10 ns. A core access crosses into ``clk`` and back, and between
two core accesses the request to the core stays low for at least five
``pclk`` cycles.

===================================================================================================================  ===========
Transfer                                                                                                             Wait states
===================================================================================================================  ===========
``ID`` or ``STATUS``                                                                                                 1
Refused in the APB domain (the first three cases above, or ``STATUS.core_ready`` at 0 when the access phase starts)  1
Core access whose access phase starts four or more cycles after the last core access completed                       5
Any other core access                                                                                                5 to 7
===================================================================================================================  ===========

9.2 Register map
----------------

The registers are listed below. ``n`` is ``srcid[9:0]`` and ``s`` is a slice
number. ``CTRL``, the counters, ``POOL_SIZE`` and the tables are cleared by
``rst_n`` (section 12.1).

======================  =====================  ======  ========================================
Address                 Name                   Access  Fields
======================  =====================  ======  ========================================
0x0000                  ``ID``                 RO      0x4644_5030
0x0004                  ``STATUS``             RO      [0] ``core_ready``, [2:1] epoch
0x0008                  ``CTRL``               RW      [1:0] ``SRC_WINDOW``, [13:8] ``REGION_SHIFT``
0x000C                  ``STALE_COUNT``        RO      [15:0] stale responses, wrapping
0x0010                  ``MALFORMED_COUNT``    RO      [15:0] malformed messages and beats, wrapping
0x0020 + 4s             ``POOL_SIZE[s]``       RW      [6:0] pool size of slice s
0x4000 + 8n             ``PERM_LO[n]``         RW      permission word bits [31:0]
0x4004 + 8n             ``PERM_HI[n]``         RW      permission word bits [63:32]
0x8000 + 4n             ``CREDIT[n]``          RW      [3:0] ``resv``, [12:8] ``cap``, [21:16] ``used`` (RO), [28:24] ``pool_held`` (RO)
======================  =====================  ======  ========================================

Bits not listed read as 0, and they and the read-only fields of ``CREDIT``
are ignored on a write. The tables of source n are in slice ``n[1:0]`` at
local index ``n[9:2]``.

9.3 Field rules
---------------

The rules below apply to individual registers.

====================  =========================================================
Register              Rule
====================  =========================================================
``STATUS``            ``core_ready`` is 1 when the core is out of reset, clearing and draining, as seen through a synchroniser on ``pclk``. The epoch is informative.
``CTRL``              A write with ``REGION_SHIFT`` above 35 fails as a whole.
``POOL_SIZE[s]``      The value is ``apb_pwdata[6:0]``. A write fails if ``resv_sum`` + value is above 64 in slice s, which includes every value above 64.
``PERM_LO[n]``        A write only stores the value in the slice's staging register. A read returns the table's bits [31:0].
``PERM_HI[n]``        A write stores ``{apb_pwdata, staging}`` as the whole word. A read returns the table's bits [63:32].
``CREDIT[n]``         A write sets both ``resv`` and ``cap``, and fails if ``resv_sum`` - old ``resv`` + new ``resv`` + ``POOL_SIZE`` is above 64. A read returns ``resv``, ``cap``, ``used`` and ``pool_held`` (section 8.6).
====================  =========================================================

The staging register is shared by the 256 sources of a slice, and software
writes ``PERM_LO[n]`` and then ``PERM_HI[n]`` of the same source. It is
cleared by ``rst_n`` and keeps its value after a ``PERM_HI`` write.

10. Rates and latency
=====================

The rates that the design sustains are listed below.

==========================================  ===================================
Path                                        Rate
==========================================  ===================================
Link ingress and egress                     one beat a cycle, one flit every four cycles
Check, in each slice                        one request a cycle
Memory request port                         one request a cycle
Memory response port                        one response a cycle
Completions from the slices to the top      one a cycle
Uncontended ingress to ``mreq_``            at most 10 cycles
==========================================  ===================================

The latency of a request is the number of edges from the edge that accepts
the beat holding its last slot to the first edge at which ``mreq_valid`` is 1
for it. The figures measured by the testbench (Whiting-FDP Verification Plan,
section 2) are listed below.

=============  ===============================================  ===========  ==============
Run            Figure                                           Measured     Required
=============  ===============================================  ===========  ==============
``workload``   requests accepted on ``mreq_`` per 1,000 cycles  1,000        at least 950
``latency``    largest uncontended ingress latency              10 cycles    at most 10
``one_slice``  requests accepted on ``mreq_`` per 1,000 cycles  766          stated only
``one_slice``  read completions per 1,000 cycles                281          stated only
=============  ===============================================  ===========  ==============

The workload run sends flits back to back with reads and writes in equal
numbers, from sources spread over all four slices, all permitted. Memory is
ready each cycle with a fixed latency of 40 cycles, and ``tx_ready`` is 1. The
run counts the requests accepted on ``mreq_`` per 1,000 cycles over 2,000
cycles after the pipelines have filled.

A flit has 15 slots for messages. With reads and writes in equal numbers a
flit carries five requests on average, which is 1.25 a cycle, above the one a
cycle that ``mreq_`` takes. On egress a read completion takes five slots and a
write completion one. The link carries at most 0.75 read completions a
cycle, and 1.25 completions a cycle with reads and writes in equal numbers.

The one_slice run builds flits of two shapes in turn, two writes and five
reads, then three writes, from eight sources of slice 0, each with a reserve
of 8 and no pool. Memory is ready each cycle with a fixed latency of 40
cycles, and ``tx_ready`` is 1. The testbench holds back a source while it has
eight requests outstanding, counted from the cycle in which a request is
placed in a flit until the flit that carries its completion has been received
on ``tx_``. A request for which all eight sources are held back is left out of
its flit, and an empty flit is not sent. The writes of a flit are placed
before its reads, so a source freed by a completion goes to a write first, and
reads are about 37% of the requests (281 read completions to 766 requests).
The run counts over 1,000 cycles after the pipelines have filled.

The check takes one request a cycle, and this run is held below that by the
testbench's 64 outstanding requests, not by the slice. At 766 requests per
1,000 cycles a request takes about 84 cycles from its flit to its completion
on ``tx_``. A response slot is held for about 53 of them, the memory latency
and the pipeline (Whiting-FDP Specification, section 8.6), so about 41 of the
64 slots are in use. The rest is spent in the testbench's queue of up to four
flits, on ``rx_`` and before the check, and between ``cpl_`` and the end of
the egress flit. A read response that misses the bypass costs a write and a
read of the single-port data macros, which limits read completions to one in
two cycles, and a completion without data may pass a read that waits for the
macros in another destination queue.

11. Ordering and shared resources
=================================

Wherever two requests or accesses can meet on one address or resource, the
outcome is given below, or the order is stated to be free. Where the order is
free a testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two requests of one source
     - They reach ``mreq_`` in the order in which they were accepted on
       ``rx_`` (slot order within a flit). A read and a write of one source to
       one address reach memory in that order.
   * - Requests of different sources to one address
     - Order free, in one slice as in different slices.
   * - Writes for both slices of one side ready to send in one cycle
     - One is sent and the other waits a cycle, in turn. The order of
       requests of different slices is free.
   * - OK and MEMERR completions of one source
     - They leave in the order in which their responses were accepted on
       ``mrsp_``.
   * - DENIED completion of one source and the completion of a later request
       of that source with status DENIED, OK or MEMERR
     - The DENIED completion leaves first.
   * - OK or MEMERR completion of one source and a DENIED completion of a
       later request of that source
     - The OK or MEMERR completion leaves first if its response was accepted
       on ``mrsp_`` before the DENIED request was accepted on ``rx_``.
       Otherwise the order is free.
   * - OVERLIMIT and UNMAPPED completions of one source
     - They leave in the order in which their requests were accepted on
       ``rx_``.
   * - OVERLIMIT or UNMAPPED completion and a DENIED, OK or MEMERR completion
       of one source
     - Order free.
   * - Completions of different sources
     - Order free, in one slice as in different slices.
   * - APB table write (``PERM_HI``, ``CREDIT``, ``POOL_SIZE``) against
       requests of the same source or slice in the check
     - The write takes an issue cycle of the check and the next one stays
       empty (section 8.6). Requests checked before it see the old value and
       requests checked after it see the new value. A request accepted on
       ``rx_`` after the write has completed on APB sees the new value. A
       request accepted earlier may see either.
   * - ``CREDIT`` read against charges and releases of the same source
     - A release is counted if its completion was accepted on ``tx_`` before
       the read started on APB. A charge is not counted if its request was
       accepted on ``rx_`` after the read completed. Otherwise either.
   * - ``CTRL`` write against requests in flight
     - A request accepted on ``rx_`` after the write has completed sees the
       new value. A request accepted earlier may see either.
   * - ``PERM_LO`` writes to two sources of one slice before a ``PERM_HI``
       write
     - The ``PERM_HI`` write stores the value of the last ``PERM_LO`` write to
       that slice.
   * - Charge and release of one source in one cycle
     - Both take effect. The charge does not see that release, and the next
       charge does (section 8.4). A pool charge and a pool release in one cycle
       leave ``pool_used`` unchanged.
   * - Charges of one source in consecutive cycles
     - The second sees the first.
   * - Charges of two sources of one credit-table word in consecutive cycles
     - Each write-back changes only its own field, so neither affects the
       other.
   * - ``CREDIT`` or ``POOL_SIZE`` write with charges outstanding
     - Later charges use the new values. Outstanding charges are released to
       where they were charged. When ``POOL_SIZE`` falls below ``pool_used``,
       no pool charge is made until ``pool_used`` is below it again, and
       likewise for ``pool_held`` and a lowered ``cap``.
   * - Memory response and completion of one slot
     - A slot's completion never leaves before its response. A response to a
       slot that is not waiting for memory is ignored.
   * - Response write and completion read of the slice's data macros in one
       cycle
     - The response write takes place and the completion read waits. A
       completion without data of another destination queue can leave
       meanwhile.
   * - Egress buffer write and read of one macro in one cycle
     - The read takes place and the write waits in a two-entry queue of its
       macro. Beats leave in the order of their flits, the beats of a flit
       without a gap, and none is lost or sent twice.
   * - Counter increment and APB read of the counter in one cycle
     - The read returns the value before or after the increment. Order free.

12. Resets
==========

12.1 Core reset alone
---------------------

Edge R is the first rising ``clk`` edge that samples ``rst_n`` at 0, and edge
Q is the first that samples it at 1 again. The core's behaviour around each
edge is listed below. Power-on is such a reset, with ``rst_n`` low from the
start and R the first ``clk`` edge. Until R+2 of it the port outputs show the
power-on state of the flops and carry no transfer that the valid and ready
rules hold to.

==============  ===============================================================
Edge            Behaviour
==============  ===============================================================
R to R+2        Transfers on ``rx_``, ``tx_``, ``mreq_`` and ``mrsp_`` can still take place. A beat, request or response so accepted is discarded by the reset.
R+2             The core reset register is asserted. ``rx_ready``, ``mreq_valid``, ``mrsp_ready`` and ``tx_valid`` fall just after this edge.
R+3 onwards     No transfer takes place on these four ports.
Q+2             The core reset register is released. ``mrsp_ready`` rises just after this edge.
Q+3             The epoch advances by one.
Q+3 to Q+1026   Drain interval of 1,024 cycles. All responses accepted are dropped and counted in ``STALE_COUNT``.
Q+5 to Q+260    The slices clear their tables, one word a cycle.
Q+1027          First edge at which a response is handled as current. ``core_ready`` rises just after this edge.
Q+1028          ``rx_ready`` rises just after this edge.
Q+1029          First edge that can accept a beat on ``rx_``.
==============  ===============================================================

The last edge on which each port takes a transfer before the reset, and the
first after it, are listed below.

==============  ==============  ================================================
Port            Last            First after release
==============  ==============  ================================================
``rx_``         R+2             Q+1029
``mrsp_``       R+2             Q+3, dropped until Q+1026
``mreq_``       R+2             for a request accepted on ``rx_`` at Q+1029 or later
``tx_``         R+2             for a completion of such a request
==============  ==============  ================================================

Requests and completions held inside the device at the reset are discarded
without a completion. A request accepted on ``mreq_`` up to R+2 can still be
carried out by memory, but its response is dropped and it gets no completion. A
flit that was being sent on ``tx_`` is cut short, and the next flit starts with
``tx_sof``. The first beat accepted on ``rx_`` after the reset must carry
``rx_sof``, or it is ignored and counted (section 5.1).

After the release each slice clears its permission table to deny all (256
words, one a cycle), its credit table to 0 (64 words), its ``released`` and
``pool_held`` counters, ``pool_used``, ``resv_sum``, ``POOL_SIZE`` and its
staging register. The top clears ``CTRL`` and the two counters. All requests
are therefore OVERLIMIT or UNMAPPED until software programs the tables.

The APB side keeps working during a core reset. ``ID`` and ``STATUS`` read
normally. ``STATUS.core_ready`` follows ``core_ready`` within three ``pclk``
cycles, and because ``core_ready`` stays 0 for more than 1,024 cycles, the APB
side sees each core reset. A core access whose access phase starts while
``STATUS.core_ready`` is 0 completes with ``apb_pslverr`` after one wait state
and has no effect. An access that is pending when the core enters reset, or
whose access phase starts before ``STATUS.core_ready`` has fallen, completes
with ``apb_pslverr`` once ``STATUS.core_ready`` is 0, unless the core answered
it first. In both cases the reset then clears what it wrote.

12.2 Epoch
----------

The epoch is two bits in the ``clk`` domain. It is cleared while the core
reset register is asserted and ``presetn``, synchronised into ``clk``, is 0
(as at power-on). It advances by one at each release of the core reset
register (edge Q+3) and is never cleared by ``rst_n`` alone. After the
first power-on reset it is 1. A response that the fabric held through a core
reset carries another epoch or arrives in the drain interval, and it is
dropped, provided that the fabric delivers or drops each response within
1,024 cycles of ``mrsp_ready`` rising.

12.3 APB reset alone
--------------------

Edge S is the first rising ``pclk`` edge that samples ``presetn`` at 0, and
edge T is the first that samples it at 1 again. The APB reset register is
asserted just after S+2 and released just after T+2. ``apb_pready`` is 0 from
just after S+2 until the release, and S+2 is the last edge at which a
transfer can complete. The link and memory ports keep running, and the tables,
``CTRL`` and the counters keep their values.

A core access in flight when ``presetn`` is asserted may or may not take
effect, and software reads back what it wrote after an APB reset. An access
that takes effect uses the address and data it was given, because the held
request registers are not cleared by the reset. The first transfer after the
release can complete at edge T+4 at the earliest. An access to ``ID`` or
``STATUS`` can start at once. A core access waits in its access phase, with
``apb_pready`` at 0, until the acknowledge of the previous access is low and
the request has been low for five ``pclk`` cycles.

12.4 Handshake recovery
-----------------------

The request and acknowledge handshake recovers from a reset of either side as
follows.

==================  ===========================================================
Reset               Recovery
==================  ===========================================================
``presetn`` alone   The request is cleared. The core sees it fall and lowers its acknowledge, and the APB side waits for the acknowledge to fall before it raises the next request.
``rst_n`` alone     The acknowledge is cleared. Until ``core_ready`` is 1 again the core answers each request at once with an error. The APB side ends a pending access with ``apb_pslverr`` when it sees ``core_ready`` at 0, and lowers the request.
Both                Both sides are cleared and start idle.
==================  ===========================================================

12.5 Test mode
--------------

With ``test_mode`` at 1 the reset synchronisers pass the raw ``rst_n`` and
``presetn`` pins. The edge numbers of this section apply only in ``func``.
