==================================================
Run 24: Top chains, clock tree and global route
==================================================

Placement B of run 23 (commit 7af1560, RTL of commit ce93c0b) was taken
through its scan chains, clock tree and global route with ``make
global_route-fdp_top THREADS=6`` and the stage scripts of commit b40fb01, on
the views that ``make route`` wrote from run 12's final slice database.

1 Chains and clock tree
=======================

The chains stage stitched the top's 12,759 flops into chains 16 to 19 as in
run 21 (4,220, 4,220, 4,219 and 100 flops) and inserted 1,234 buffers in
290 nets. The clock tree stage read the slice's latency from its slow view
and delayed the top's registers towards the slices' own::

  Slice latency 409.4 ps from its view
  u_tx_pack/u_buffer3/u_macro: 1 clock pins on sram_clock_buffer_0, beside clkbuf_leaf_32_clk_regs
  Mean register clock arrival 659.0 ps, slices' registers 863.6 ps
  Mean register clock arrival 827.2 ps, slices' registers 835.4 ps
  7 delay buffers ahead of the registers

Each egress macro now hangs on a buffer of its own, as in the slice. The
stage took 26 minutes. Its report, on placement parasitics, at SS for setup
and FF for hold:

=================================  ============  ==============  ==============
Figure                             Run 22        Before repair   After repair
=================================  ============  ==============  ==============
Worst setup slack                  -60.2 ps      -594.8 ps       -2.3 ps
Setup TNS                          -4.62 ns      n/a             -10.8 ps
Worst hold slack                   +7.7 ps       -175.3 ps       +6.2 ps
Hold buffers                       3,598         n/a             545
=================================  ============  ==============  ==============

The top's own registers still arrive between 340.4 ps (a packer queue
entry) and 972.4 ps (a configuration stage of S3 at the far east end), a
spread of 632 ps, and ``pclk``'s registers between 311.3 and 588.6 ps. Skew
across the hierarchy was not measured.

2 Global route
==============

The global route stage repaired slew and capacitance (3,367 buffers in
1,702 nets) and hold with its 20 ps margin (4,484 hold buffers for 7,979
endpoints) on placement parasitics before routing.

The route itself did not end within the session. After pin access it ran
nine rounds of rip-up and reroute in about 70 minutes on six threads
without removing its overflow, then took the non-default rules off the
clock nets and started the rounds again::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk

It was stopped there, with no overflow count, timing report or database,
so the top's congestion with a sixth of each layer held back is not yet
known. The trial route of run 23 had left 26,248 overflows with a quarter
held back.
