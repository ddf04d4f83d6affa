=======================================
Run 09: Slice global and detailed route
=======================================

The slice with its clock tree was routed with ``make route-fdp_slice
THREADS=8``: global route (``flow/global_route.tcl``), detailed route on M1 to
M6 (``flow/route.tcl``) and fill (``flow/final.tcl``).

1 Global route
==============

The first global route held back a quarter of every layer, as the platform
does, and repaired slew, setup and hold on global-route parasitics afterwards.
It needed 30 rounds (33 minutes) to reach 115 overflows, all of one track,
among the per-source counters at the north-east (x 140 to 200 um, y 40 to
110 um), where the 512 gated clock trees of the counters run with the double
spacing that the tree builder gives their root nets::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              505407        263665           52.17%             1 /  0 / 17
  M4              558334        273076           48.91%             1 /  0 / 56
  Total          2778080       1281607           46.13%             3 /  2 / 115
  [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 16%

Design repair on global-route parasitics then ran for ten minutes without its
first step, and the stage was stopped. The second global route takes the
double spacing off the clock nets, repairs slew and hold on placement
parasitics before routing, and holds back 16% of each layer as the router
asked.

The following table compares the two global routes.

=================================  ==============  ==============
Figure                             First           Second
=================================  ==============  ==============
Layer reserve                      25%             16%
Clock root spacing                 double          normal
Rounds                             30              10
Overflow                           115             43
Wire length                        893 mm          824 mm
Stage time                         stopped         393 s
=================================  ==============  ==============

The 43 overflows of one track each were left to the detailed router, since
the time left for the sign-off run allowed no further global route.

2 Timing at global route
========================

On global-route parasitics the worst setup slack at SS is -431.5 ps with a TNS
of -767.5 ns, and the worst hold slack at FF -52.1 ps with a TNS of -1.19 ns,
against -47.1 ps and +5.4 ps on the placement estimates of the clock tree
stage. The worst paths run from the completion buffer's release index into
the per-source counters, whose wires through the congested corner take 100 to
240 ps each::

  3   28.4  113.1  108.6  839.7 v u_check/u_counters/_13333_/Y (OR3x4_ASAP7_75t_R)
  1    0.6   22.6  158.1  997.7 v u_check/u_counters/_16860_/Y (OA22x2_ASAP7_75t_R)
  3   38.0   24.1   26.1 1313.7 v u_check/u_counters/place20927/Y (BUFx6f_ASAP7_75t_L)
  1    2.2   37.9  238.4 1552.1 v u_check/u_counters/_21148_/Y (OR4x1_ASAP7_75t_SL)
           -431.5   slack (VIOLATED)

The release path and the two 256-way reads of the counters need the RTL
change that the placement runs already pointed to: a register on the release
(valid, index and pool bit) at the counters, or banked counters. Placement
alone spreads them into the routing congestion seen here.

3 Detailed route
================

The detailed route of the second global route stopped at 70% of its first
round, after 15 minutes and with 31,497 markers open at that point, because
it found no path to six pins on the east edge of the permission macro
(``u_check/u_perm/u_macro``, placed MY)::

  Failed to find a path between pin u_check/u_perm/u_macro/rd_out[35] and source aps:
  ( 308 471 5 ) (Idx) / ( 99750 80336 ) (coords)
  [ERROR DRT-0255] Maze Route cannot find path of net table_perm\[35\] in worker of routeBox ( 99750 79800 ) ( 103740 83790 ).
  Error: route.tcl, 16 DRT-0255

The pins are 24 nm squares on M4 at x = 101.97 um, and the macro blocks M1 to
M4 over its whole area. In each case the router's starting point lay at the
west edge of its routing box (x = 99.75 um), over the macro. That global route
had been made without the pin access step, which the first one had run, so
the stage ran pin access again before routing.

The third global route, with pin access, ended with 37 overflows (18 on M4 and
17 on M5, all among the counters) and, on its own parasitics, a worst setup
slack of -416.1 ps (TNS -567.8 ns) at SS and a worst hold slack of -37.6 ps
(TNS -0.72 ns) at FF.

The detailed route of the third global route stopped in the same way, at 70%
of its first round with 31,469 markers, on one net in each of the six routing
boxes along the macro's east edge (``table_perm[13]``, ``table_perm[35]``, the
clock leaf ``clknet_leaf_32_clk_regs`` and three write-data nets). The cause
is not in global routing. The M4 tracks lie at 12 nm plus multiples of 48 nm,
and every signal pin of the permission macro and of both response data macros
has its centre 24 nm off that grid (for example ``rd_out[0]`` at y = 70.260
um), while the pins of the two register files lie on it::

  Macro                         Orientation  y (um)   Pin offset from M4 grid
  u_check/u_perm/u_macro        MY           70.20    24 nm
  u_rspq/u_data_lo/u_macro      MY            1.08    24 nm
  u_rspq/u_data_hi/u_macro      R0            1.08    24 nm
  u_check/u_credit/u_macro      R0           84.24     0
  u_rspq/u_header/u_macro       MY           54.00     0

To test this, a copy of the globally routed database was taken outside the
flow, the three macros were moved up by 24 nm onto the grid, and the detailed
router was run for its first round alone. It routed every net of the round
without DRT-0255 (22,471 markers at 70% against 31,469 before) and ended the
round with 45,640 markers and 701 mm of wire on M2 to M6, nothing on M7::

  [INFO DRT-0199]   Number of violations = 45640.
  Total wire length = 701252 um.

A row is 270 nm, 5.625 M4 pitches, so a macro placed on a row can put its
pins on the tracks only every fourth row (1.08 um), or by an offset of its own
off the rows. ``flow/macro_placement.tcl`` must place each macro so that its
signal pins' centres lie on the M4 tracks, and the slice must be rebuilt from
the macro stage. That was not possible in the time left, so the slice has no
routed database, GDS or final views yet.

4 Figures
=========

The following table gives the slice's figures at each stage of this flow. The
clock tree column is on placement estimates with M5 clock wires, the global
route column on global-route parasitics.

=====================================  ==============  ==============
Figure                                 Clock tree      Global route
=====================================  ==============  ==============
Worst setup slack, SS                  -47.1 ps        -416.1 ps
Setup TNS, SS                          -0.72 ns        -567.8 ns
Worst hold slack, FF                   +5.4 ps         -37.6 ps
Hold TNS, FF                           0               -0.72 ns
Max-transition misses (pins)           174             1,124
Worst data slew                        240 ps          438 ps
Overflow                               n/a             37
Detailed-route markers                 n/a             31,469 at 70% of round 0
Cells                                  63,532          63,867
Utilization                            57.3%           57.5%
=====================================  ==============  ==============

The slews and the setup slack at global route come from the per-source
counters, whose nets detour through the congested corner on M2 to M4.
