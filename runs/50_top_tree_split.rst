=======================================
Run 50: Top clock tree, long nets split
=======================================

Run 47's clock tree left 133 clock pins over the 60 ps limit at SS on
placement estimates, 58 of them over 90 ps, all at leaf buffers of the
register tree. Run 50 repeated the clock tree stage four times on run 47's
placed database (``chains.odb`` of commit f7a996f) with a new step in
``flow/fdp_top/cts.tcl``, each in a build folder of its own
(``build/fdp_top/b0`` to ``b3``, four threads). None of them went on to
global routing, which takes about eight hours on this machine (run 49).

1 Cause
=======

Fourteen nets of the tree's fifth level drove their leaf buffers across
long M5 wires. The worst, ``clknet_5_31_0_clk``, ran from its driver at
x 684 um to loads between x 646 and 893 um. The wire's resistance times the
capacitance of the whole net behind it sets the slew, so even compact
groups of leaves 50 to 60 um from their driver saw 100 to 150 ps::

  clknet_5_31_0_clk  222.3  drv {clkbuf_5_31_0_clk BUFx12_ASAP7_75t_L 683.64 180.63} loads 15 x 646..893
  clknet_5_29_0_clk  150.5  drv {clkbuf_5_29_0_clk BUFx12_ASAP7_75t_L 656.964 153.63} loads 18 x 623..651 y 90..126

``repair_clock_nets -max_wire_length 100`` treats only the wire from the
clock input to the tree's root and inserted 5 buffers in 3 nets, which
changed nothing at the leaves.

2 Fix
=====

After the tree and the SRAMs' pins stand, every clock net with an input
pin over 55 ps has its loads split along x into groups of at most eight
within 35 um. Each group gets a BUFx12 at its centre, fed from the net's
driver by BUFx12 repeaters at most 80 um apart. The constraints are then
read again, because the arrivals behind the new nets were not updated
without it (a trial on run 47's tree still read 222.3 ps at the same pin
after the split). The gate and branch balance that follows takes the added
delay as before.

3 Trials
========

Each trial changed one thing against the one before. The figures are on
placement estimates at SS, read in a fresh session from each stage's
database, over the top's 12,763 registers (the register spread leaves out
the ``pclk`` domain).

=================================  =========  =========  =========  =========  =========
Figure                             Run 47     b0         b1         b2         b3
=================================  =========  =========  =========  =========  =========
Every group buffered               n/a        yes        no (1)     no (1)     yes
Repeater spacing                   n/a        35 um      35 um      80 um      80 um
Buffers added by the step          0          64         47         22         39
Clock pins over 60 ps              133        10         60         57         6
Clock pins over 90 ps              58         0          0          18         0
Worst clock pin                    222.3 ps   73.6 ps    85.7 ps    99.4 ps    73.8 ps
Register clock arrival, p1 to p99  643-688    682-752    682-752    655-694    654-694
Register clock arrival, spread     52.6 ps    159.6 ps   162.0 ps   103.1 ps   102.6 ps
Latest branch after balance        667.7 ps   702.0 ps   703.0 ps   668.6 ps   668.7 ps
Setup after the stage              +2.8 ps    +0.4 ps    n/a        +4.8 ps    +4.7 ps
Hold after the stage               +4.9 ps    +9.0 ps    n/a        +5.0 ps    +7.8 ps
=================================  =========  =========  =========  =========  =========

(1) Groups within 35 um of the driver stayed on it.

Repeaters every 35 um added about 90 ps to the mean register arrival, and
the four per-slice reset registers ``u_core_ctrl.slice_rst_n[0..3]``,
which sit above their slices up to 365 um from the centre, came 815 ps
after the clock edge. Groups left on their driver kept its long wire, so
b1 and b2 still had leaves at up to 99 ps. b3 is kept in
``flow/fdp_top/cts.tcl``.

4 What is open
==============

The six clock pins still over 60 ps in b3 are the inputs of the balance
step's BUFx4f stages and of three leaf buffers behind them (up to
73.8 ps). The register spread of 102.6 ps comes from the four reset
registers above the slices (723.9 to 745.4 ps, against 642.8 to 696.1 ps
for every other register). Both are figures on placement estimates. The
global route stage of run 49 ran on run 47's tree, so b3's tree has not
been routed.
