=========================================
Run 21: Top scan chains and clock tree
=========================================

The top of run 20 (commit 185b4a6, chosen placement) was taken through
``make cts-fdp_top`` with the stage scripts of commit 23d08bd, and the
slice's views of its global placement.

1 Scan chains
=============

``flow/fdp_top/chains.tcl`` traces each scan flop's clock pin back through
clock gates and buffers to ``clk`` or ``pclk`` and stitches the top's flops
by location into the four chains that the slices leave free. The core flops
are cut into three bands from north to south, and each chain runs east
through the upper half of its band and back west through the lower half,
clock gate by clock gate, as the slice's chains do. A chain whose last flop
is a synchroniser's first stage ends on the flop before it instead::

  Chain 16: 4220 flops from scan_in[16] to scan_out[16], ending on u_rx_unpack/u_queue/g_lane\[1\].lane_request\[1\]$_DFF_P_
  Chain 17: 4220 flops from scan_in[17] to scan_out[17], ending on u_tx_pack/u_grant.waiting\[23\]$_SDFF_PN0_
  Chain 18: 4219 flops from scan_in[18] to scan_out[18], ending on u_mem_arb/mreq_data\[488\]$_DFF_P_
  Chain 19: 100 flops from scan_in[19] to scan_out[19], ending on u_apb/u_slave.apb_prdata\[23\]$_SDFF_PN0_
  [INFO RSZ-0038] Inserted 1325 buffers in 332 nets.

All 12,759 flops are on a chain, none mixes ``clk`` and ``pclk``, and the
chain list is written to ``scan_chains.txt`` in the build folder. Chains 16
and 17 do not invert and 18 does. The scan shift simulation was not run on
the top, because it needs the slice's netlist, which this tree does not
build.

2 Clock tree
============

``flow/fdp_top/cts.tcl`` takes the SRAM and slice clock pins off the clock
net, builds the register tree with M5 wire estimates and BUFx12, hangs each
SRAM on the nearest leaf, and gives the slices a branch of their own: one
trunk a side to the middle between the side's two slice pins and two equal
arms, with a BUFx12 every 60 um. A chain of BUFx2 then delays the earlier
side until the mean clock arrival at the top's registers and at the slices'
registers agree. The tree builder put the 40 clock gates on a tree of their
own and balanced the register tree to them with 62 delay buffers, which took
the top's registers to a mean latency of 707 ps at SS, the earliest at
322 ps.

The slice views come from its global placement, with an ideal clock. Their
clock pin carries the load of the unbuffered clock net and no tree latency::

  pin("clk") { ... capacitance : 1968.4601; ...
    timing_type : min_clock_tree_path;   values("0.00000");
    timing_type : max_clock_tree_path;   values("1542.37927");

The run took the slices' latency as zero and balanced their pins to the
top's registers, measured at the inputs of the arms' last buffers, with 10
BUFx2 ahead of the slice branch. With the view's pin load, the slices' clock
pins then arrived at 1.8 ns, and the boundary paths failed in both
directions before any repair::

   1801.6 source latency g_slice[1].u_slice/clk ^
   -556.9 target latency g_slice[1].u_cfg_stage.master_rdata[19]$_SDFF_PN0_/CLK ^
   1274.8 setup skew
  worst slack max -1122.6
  worst slack min -1104.2
  [INFO RSZ-0094] Found 3749 endpoints with setup violations.

Setup repair made no progress on these endpoints and the stage was stopped.
Hold repair on them would have buffered every boundary path for a skew that
the routed slice does not have. The stage now stops on a view without tree
latency, which it was seen to do on the present views::

  [ERROR UKN-0004] The slice's view has no clock tree latency. Write the views from the slice's final database (make route) first.

On a copy of the slow view with clock tree paths of 340 and 409 ps, the
same lines read a slice latency of 371.0 ps.

The following table gives the figures of the stopped run.

=====================================  ==============
Figure                                 Clock tree
=====================================  ==============
Delay buffers of the tree builder      62
Mean top register latency, SS          707.0 ps
Slice clock pin arrival, SS            1,801.6 ps
Worst setup slack, SS                  -1,122.6 ps
Worst hold slack                       -1,104.2 ps
Failing setup endpoints                3,749
=====================================  ==============

3 Open
======

The top's clock tree, its repair, global and detailed route, fill, final
database and GDS wait for the slice's views from its routed database. The
stage scripts for them exist (``flow/fdp_top/global_route.tcl`` and
``flow/fdp_top/final.tcl``, read through the Makefile) and have not run.
The GDS of the top also needs the slice's own GDS, which this tree does not
build.
