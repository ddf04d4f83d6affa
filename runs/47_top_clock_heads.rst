============================================
Run 47: Top on the mended RTL, branch heads
============================================

The top's RTL changed in commit bbf6642 (the memory arbiter's slice index
and the configuration master across a core reset), so the top was built
again from synthesis. Synthesis, floorplan and global placement ran on the
slice's placed views (``make global-fdp_top THREADS=6``) while the slice of
run 45 was routed, and the clock tree on its final views (``make
build/fdp_top/a0/cts.odb THREADS=4 SLICE_VIEWS_FROM=final`` with the earlier
stages named old). The run stopped after the clock tree stage: its global
route and repair take about 2.7 hours on an idle machine of the earlier
kind (run 44) and could not end in the session.

1 Stages
========

==========================  ==========  ==========================================
Stage                       Time        Figures
==========================  ==========  ==========================================
Synthesis                   about 3 m   47,108 cells (47,255 in run 44's netlist)
Floorplan to scan           29 s
Global placement            1,371 s     six threads, beside the slice's route
Placement and chains        108 s
Clock tree                  963 s       setup +2.8 ps, hold +4.9 ps (estimates)
==========================  ==========  ==========================================

2 Clock root
============

Run 44 gave 284.5 ps at the inputs of the clock root's delay cells and
slice clock buffers on its global routes. The first clock tree of this
run showed the cause on placement estimates: the clock pin's net, driven
by the constraints' BUFx4, ran to the first repeater of each of the six
lines and to the register tree's root, seven loads up to 112 um below the
pin and 110 um across it, with 239.1 to 277.6 ps at SS::

  load registers_delay_33      BUFx2_ASAP7_75t_L   541674 115290
  load slice_clock_buffer_0    BUFx12_ASAP7_75t_L  524502 171990
  load slice_clock_buffer_10   BUFx12_ASAP7_75t_L  634500 171990
  registers_delay_33/A slew 277.6
  slice_clock_buffer_0/A slew 262.4

A BUFx16f beside the pin alone brought them to 134.8 to 188.5 ps, because
the wires themselves (M5 at about 19 ohm/um) set the slew. The stage now
starts every branch with a buffer below the pin (a head at the start of
each line, and a BUFx12 ahead of the register tree's root), so the pin's
net stays short, and the BUFx16f drives the heads. The balance is taken
after the heads, as before.

=====================================  ==============  ==============  ==============
Figure (placement estimates, SS)       Before          Root buffer     Heads and root
=====================================  ==============  ==============  ==============
Slew at the branch heads               239.1-277.6 ps  134.8-188.5 ps  34.8-36.1 ps
Clock pins over 60 ps                  140             n/a             133
Clock pins over 90 ps                  65              n/a             58
Latest branch after balancing          714.1 ps        714.1 ps (1)    667.7 ps
Setup after the stage                  -0.2 ps         +2.2 ps         +2.8 ps
Hold after the stage                   +4.9 ps         +4.9 ps         +4.9 ps
=====================================  ==============  ==============  ==============

(1) Balanced before the root buffer was added, which delays every branch
alike.

The clock pins still over 60 ps are leaf buffers of the register tree,
whose fifth level drives leaf buffers up to 250 um apart (the worst,
``clkbuf_leaf_196_clk/A``, at 222.3 ps). A tree with a buffer every 60 um
(``-distance_between_buffers 60``) left 38 pins over 90 ps, but widened the
latency spread from 352.9 to 380.2 ps and the hold skew from -190.5 to
-221.5 ps, so it was not kept.

3 Global route stage
====================

The global route stage (``flow/fdp_top/global_route.tcl``) now repairs
slew and capacitance a second time after the setup and hold repair's new
routes, and routes only those changes again, for the 1,610 pins over 90 ps
that run 44 left there. The stage was not run in this session, so the
change has no figure yet.

4 What is open
==============

- The global route stage, detailed route, final database and sign-off of
  the top on this RTL, and with them the timing of both modes on the top's
  extracted wires.
- The register tree's leaf buffers over 60 ps.
