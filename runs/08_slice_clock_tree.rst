==============================================
Run 08: Slice scan chains, clock tree and hold
==============================================

The placed slice of run 07 was stitched into four scan chains and
given its clock tree with ``make cts-fdp_slice``. The chains
(``flow/chains.tcl``) take four bands of 3,119 flops each from north to south,
running east through the upper half of a band and back west through the lower
half, so that both ends lie near the scan pins at the west end of the north
edge. SDFH passes QN to the next flop, so every chain inverts (3,119 is odd).
The slice holds no synchroniser, so no chain can end on a first stage. The
chain list with each flop's inversion is written to ``scan_chains.txt`` in the
build folder for the scan shift simulation.

The clock tree (``flow/cts.tcl``) is built with M5 wire estimates and BUFx12
buffers, with the SRAMs' clock pins taken off the clock net before the tree
and joined to the nearest leaf of the register tree after it. The tree
builder found no layout for its dummy loads with two corners loaded
(``CTS-0118``), so it balances without them. The constraints are then read
again with the tree marked as built, so that port budgets count from the
registers' mean arrival, and setup is repaired at SS and hold at SS and FF
with a 10 ps margin.

1 Hold repair
=============

The first attempt, on the placement of run 05, repaired hold with the
platform's cells, which bar every ``*xp*`` cell and with it the HB delay
cells. Hold repair stopped with an error after 12,315 BUFx2::

  [INFO RSZ-0046] Found 9672 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 12315 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

A BUFx2 adds a few ps at FF, while each SRAM input needs about 50 ps of hold
and the scan paths (QN straight into the next flop's SI) need 10 to 60 ps
where neighbouring flops hang on different leaves. The clock tree stage now
frees the HB delay cells for hold repair only, and the run completed.

The second attempt, with the HB cells, completed, but 6,618 of its 7,950 hold
cells drove a scan input: ordered by place alone, a chain passes between
flops behind different clock gates, whose leaves sit up to 60 ps apart at FF.
Its global route was still removing overflow after 16 rounds (about 25
minutes) and was stopped. The chains are now ordered clock gate by clock gate
within each half band, each group column by column, which lengthens the chain
wiring from about 13 mm to 44 mm. The third attempt ran the chain and clock
tree stages with 4 threads; every other stage of the slice runs with 8.

The following table gives the figures of the three attempts. Hold cells are
counted in the database by name, since the repair's own message counts
fewer (2,193 and 321 for the last two).

=========================================  ==============  ==============  ==============
Figure                                     Buffers only    HB cells        Chains by gate
=========================================  ==============  ==============  ==============
Hold-violating endpoints before repair     9,672           9,547           3,422
Hold cells                                 12,315 (stop)   7,950           1,795
Hold cells driving a scan input            not counted     6,618           492
Hold cells' share of cell area             not reached     7.8%            1.8%
Worst hold slack, FF                       not reached     +7.3 ps         +5.4 ps
Worst setup slack, SS                      not reached     -47.0 ps        -47.1 ps
Setup TNS, SS                              not reached     -826 ps         -717 ps
Cells                                      not reached     68,556          63,532
Utilization                                not reached     59.5%           57.3%
=========================================  ==============  ==============  ==============

The tree is the same in all three (2,868 clock buffers). At SS the registers'
clock latency runs from 333 to 409 ps with a mean of 367 ps, and the SRAMs'
from 409 to 438 ps. At FF the registers run from 195 to 240 ps (mean 215 ps)
and the SRAMs from 245 to 273 ps. Of the remaining hold cells, about 1,100
drive SRAM inputs and other logic.

2 Setup after the tree
======================

The worst setup paths end at clock-gate enables that a port drives in the same
cycle. The gates of the ingress entries are clocked about 200 ps ahead of the
registers (167 ps against a mean of 367 ps at SS), because the tree behind
each gate adds four levels, while the port's budget counts from the registers'
mean::

  Startpoint: ing_write (input port clocked by clk)
  Endpoint: u_in/g_entry[3].u_data_gate.u_icg
            (rising clock gating-check end-point clocked by clk)
    393.9  393.9   clock network delay (propagated)
    600.0  993.9 ^ input external delay
     70.6 1088.8 ^ u_in/_10526_/Y (AND4x2_ASAP7_75t_SL)
     17.1 1105.8 ^ u_in/g_entry[3].u_data_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    167.3 1167.3   clock network delay (propagated)
    -78.4 1058.9   library setup time
    -47.0   slack (VIOLATED)

The enable of each ingress entry's clock gate is decoded from ``ing_valid``
and ``ing_write`` in the cycle they arrive. The RTL must register them before
the gate, or capture the entry through a data enable. The next paths run from
``u_check/s2_index`` into the credit register file's write data (-40.9 ps), on
which hold repair placed two HB4 cells for a shorter branch.

3 Open
======

The utilization is 3.3 points over the planned 54%, mostly from the clock
tree (2,868 BUFx12, about 4 points), which builds a tree of four levels behind
each of the 548 clock gates, including the 512 gates of the per-source
counters that drive a few flops each.
