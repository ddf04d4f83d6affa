=============================
Whiting-FDP Integration Notes
=============================

1. The block
============

``fdp_top`` is one fabric-attached memory device port. The appliance places
eight of them, one for each x8 link, each between its link layer to the north
and the memory fabric to the south. It is delivered in two revisions,
a0 and a1, which have the same ports, outline, pins and clock tree (section
9). ``make handoff`` writes the views below for each revision and level to
``build/handoff/REVISION/LEVEL``, from the final database of that revision,
with a manifest that names each file, its checksum, the database it came
from and the commit.

==================  ===========================================================
View                Content
==================  ===========================================================
GDS                 The level with all its macros, and for ``fdp_top`` the four slices
LEF                 Abstract with pins, obstructions and supply pins
Liberty             Timing views at SS, TT and FF (``_slow``, ``_typ``, ``_fast``)
Netlist             Verilog netlist of the level after the final stage
SPEF                Extracted parasitics at SS, TT and FF
SDC                 Constraints of each mode (``func``, ``shift``) as applied
Timing reports      Worst paths, slew and skew per mode and corner
Pin report          Pins by group, edge, layer and span
==================  ===========================================================

Each Liberty view is written from a session with one corner loaded and that
corner's parasitics, so the fast view holds the fast delays. The top's views
and reports time the slices by the slice's views of the same revision.

The ports, registers and rules at the ports are given in Whiting-FDP
Interface, and the design in Whiting-FDP Specification.

2. Clocks and resets
====================

2.1 Clocks
----------

``clk`` is the core clock at 1.0 GHz and enters at the centre of the north
edge. ``pclk`` is the APB clock at 100 MHz and enters on the west edge. The two
are asynchronous, and the block makes no assumption on their phase. In
``shift`` both clocks run at 10 ns. The block's constraints take 30 ps of
setup uncertainty and 5 ps of hold uncertainty (10 ps in a1) for ``clk``,
which must cover the chip's jitter and the skew of the clock at the pin.

2.2 Reset sequencing
--------------------

At power-on, ``rst_n`` and ``presetn`` must be asserted together, with both
clocks running, for at least 10 ``pclk`` cycles. This clears the memory tag
epoch. Afterwards either reset can be asserted alone, for at least three
cycles of its clock. Both inputs are synchronised inside the block, so
they can be driven from any clock domain.

A core reset stops the link and memory ports within three ``clk`` edges. The
last edge that can take a transfer is the third that samples ``rst_n`` low.
The ports reopen 1,029 edges after the first edge that samples it high again
(Whiting-FDP Interface, section 12.1). The neighbours must allow for the
following.

- Requests and completions inside the block at the reset are discarded. A
  request taken on ``mreq_`` just before the reset can still be carried out by
  memory, and its response is dropped. None of these gets a completion, and
  the requester must time them out.
- A flit that was being sent on ``tx_`` can be cut short. The link layer must
  discard a flit with fewer than four beats. The next flit starts with
  ``tx_sof``.
- The first beat sent to ``rx_`` after the reset must carry ``rx_sof``.
- ``mreq_valid`` and ``tx_valid`` can fall without a transfer at the reset.

An APB reset alone leaves the link and memory ports running. Software reads
back what it wrote around an APB reset.

2.3 Drain interval
------------------

After each core reset the block drops all memory responses for 1,024 cycles
while ``mrsp_ready`` is 1. The memory fabric must deliver or drop each
response within 1,024 ``clk`` cycles of ``mrsp_ready`` rising after a core
reset. A response held longer can reach a reused slot once the 2-bit epoch
has come round again.

3. Link ports
=============

The link ports are 512-bit valid and ready ports on ``clk``, with 400 ps of
input and output delay counted from the block's mean register clock arrival.
The link layer holds a beat on ``rx_`` until it is taken and can leave cycles
without a transfer between the beats of a flit. ``rx_ready`` can fall between
any two beats.

On ``tx_`` the block holds ``tx_valid`` at 1 from beat 0 to beat 3 of a flit,
except at a core reset, and a flit sent always holds at least one completion.
The egress buffer holds 32 flits, which covers a link credit round trip of up
to 128 cycles at one beat a cycle. A longer round trip lowers the egress rate
but loses nothing.

4. Memory ports
===============

The memory ports are on ``clk``, with 450 ps of input and output delay. The
fabric must meet the following rules.

- Return one response for each request taken on ``mreq_``, with
  ``mrsp_tag`` equal to its ``mreq_tag``. Responses can return in any order.
- Expect no back-pressure on responses, because ``mrsp_ready`` stays 1
  whenever the core is out of reset.
- Expect at most 256 requests of one epoch to be outstanding, and older ones
  from before a core reset.
- Treat ``mreq_data`` as write data only when ``mreq_write`` is 1.

``mrsp_write`` is not used by the block and can be tied to 0. A response with
``mrsp_err`` at 1 is returned to the requester as MEMERR.

5. APB
======

The APB port is an APB4 slave with 32-bit data and a 16-bit address on
``pclk``, with 5 ns of input and output delay. ``ID``, ``STATUS`` and refused
transfers take one wait state, and a core register access five to seven
(Whiting-FDP Interface, section 9.1). After reset, software waits until
``STATUS.core_ready`` is 1 and then programs, in order, ``CTRL``, the
``CREDIT`` reserves and caps and ``POOL_SIZE`` of each slice, and the
permission words (``PERM_LO`` then ``PERM_HI`` of each source). In each slice
the reserves plus ``POOL_SIZE`` must stay at or below 64, and a write that
breaks this fails. Until the tables are programmed all requests complete
with OVERLIMIT or UNMAPPED.

6. Test
=======

Scan is full, with 20 chains that are shifted at 100 MHz. The test pins and
their values in each mode are listed below.

==================  ==============  ==============  ============================
Pin                 ``func``        ``shift``       Notes
==================  ==============  ==============  ============================
``test_mode``       0               1               Static. Passes the raw reset pins to the logic.
``scan_en``         0               1               Also the test enable of the clock gates.
``scan_in[15:0]``   don't care      chain inputs    Slice chains, four a slice, on ``clk``.
``scan_in[18:16]``  don't care      chain inputs    Top chains on ``clk``.
``scan_in[19]``     don't care      chain input     Top chain on ``pclk``.
``scan_out[19:0]``  not used        chain outputs   Numbered as ``scan_in``.
==================  ==============  ==============  ============================

With ``test_mode`` at 1 the resets act directly, and ``rst_n`` and ``presetn``
must be held at 1 during shift. The scan ports carry 5 ns of input and output
delay in ``shift``. The ``shift`` constraints hold ``scan_en`` at 1 on the
scan flops' SE pins, so that the clock gates keep passing the clock in
timing, and bound the ``scan_en`` pin by a maximum delay of 10 ns with no
hold check, since it changes only between shift and capture. A chip-level
SDC that holds ``scan_en`` at its pin leaves every gated register without a
clock in OpenSTA.

7. Placement
============

The block was planned at about 920 by 184 um. The first synthesis showed it
must grow, and the outline follows the measured cells (Whiting-FDP
Specification, section 11). It is now 1,141.9 by 227.6 um. Its pins are
placed as follows.

==========================================  ==========================  ==========
Pins                                        Edge                        Layers
==========================================  ==========================  ==========
``rx_``, ``tx_``                            north, x 483.9 to 675.9 um  M3, M5
``clk``, ``rst_n``                          north, centre               M5
``mreq_``, ``mrsp_``                        south, x 483.9 to 675.9 um  M3, M5
``apb_``, ``pclk``, ``presetn``, test pins  west                        M4, M6
==========================================  ==========================  ==========

The link and memory pins lie within the middle third of their edges, and the
pin report of the hand-off gives the span of each pin group.

The link layer and the memory fabric abut the north and south edges, and
neither gives up ground to the block. The block routes signals on M1 to M7 and
its power grid on M7 to M9, so chip-level signals must not cross it.

8. Power
========

The block has one supply, ``VDD`` and ``VSS``. It connects to the chip's grid
at M9 bump sites, 50 um apart on each rail. The static IR-drop budget inside
the block is 2% of the supply on each rail, 0.8% in a slice and 1.2% in the
top, and the drop in the chip's grid comes on top of it. The macros are
taken at 3 mW for each of the 12 ``fakeram7_64x256``, 2 mW for each of the
4 ``fakeram_256x64`` and 1.5 mW for each of the 8 ``fakeregfile_64x64``, which
is 56 mW in all. The power of the logic follows from the activity of the
workload run.

9. Revisions
============

Revision a1 is an ECO on the routed a0 databases of the slice and the top,
made for the foundry's revised hold and slew rules. The clock tree, the
registers, clock gates and macros, the pins and the outline are those of a0,
so the abstracts and the port timing change only by the resized and added
buffers. The differences that chip integration sees are listed below.

==========================================  ==============  ==============
Item                                        a0              a1
==========================================  ==============  ==============
Hold uncertainty in the constraints         5 ps            10 ps
Maximum transition on data nets             90 ps           70 ps
Maximum transition on clock nets            60 ps           60 ps
Clock tree and register placement           as routed       as in a0
Views                                       ``handoff/a0``  ``handoff/a1``
==========================================  ==============  ==============

The chip's own clock distribution to ``clk`` must be timed with the
revision's hold uncertainty, since the block's margins assume it.
