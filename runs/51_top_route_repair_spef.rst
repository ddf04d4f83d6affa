==========================================
Run 51: Top repair on its routes, by SPEF
==========================================

Run 51 took run 50's clock tree (``build/fdp_top/a0/cts.odb``, commit
d633492) through the top's global route, now two stages: ``grt`` repairs
on placement estimates and routes (``flow/fdp_top/grt.tcl``), and
``global_route`` repairs on those routes (``flow/fdp_top/global_route.tcl``).
Both ran with ``make global_route-fdp_top THREADS=8
SLICE_VIEWS_FROM=final`` on run 45's slice views. The repair stage ran three
times on the same routes (51a to 51c). The scripts of 51c are those of commit
4e971fb. The detailed route of 51c followed.

1 Cause
=======

In run 49 the slew pass on the global routes took about 130 minutes, under
1,000 nets a minute, while the same pass on placement estimates took under
two minutes over the same 107,000 nets. A profile of a repair on the
slice's global routes (``perf record`` for 40 s) put the time in the
router::

  51.45%  std::_Rb_tree_increment   <- grt::FastRouteCore::run, getOverflow2Dmaze, getOverflow2D
   7.66%  grt::FastRouteCore::check2DEdgesUsage
   6.14%  __memset_evex_unaligned_erms   <- grt::FastRouteCore::run
   5.90%  grt::FastRouteCore::getOverflow3D

With the routes as the source of parasitics, each change that repair makes
routes the changed nets again before their parasitics are read, and each of
these routes walks the whole grid, whose size grows with the die. At the
top a change cost about two seconds.

2 Fix
=====

The repair stage writes the routes' parasitics to a SPEF, estimates every
net from placement and then reads the SPEF over them, so that the nets that
repair does not change keep their routed parasitics and the changed ones are
estimated from placement. The router records every change from
``-start_incremental`` on and routes them all once after the detailed
placement. Each round then takes a few minutes. A second round repeats the
repair on the routes of the first round's changes. The route itself is saved
first (``grt.odb``), so the repair can start again from it.

Timed on the SPEF read back, the worst setup slack is 11 ps better than on
the routes it was written from (-48.0 against -59.5 ps before the first
round). On the
slice the same comparison gave 8.9 ps, with net capacitances about 3% lower,
so each round ends with the figures on the routes themselves. The one net
whose name is also its driver's instance name (``gate_scan_enable``) loses
its internal nodes in the SPEF (170 STA-1652 warnings).

3 Trials
========

51a kept the bus plan's cells and wires untouchable and estimated changed
nets with the M4 to M7 figures that placement uses. 1,209 of its 1,247 pins
over 90 ps were inputs of planned repeaters. On the routes those hops ran
largely on M2 and M3, because M4 and M6 cannot carry every corridor wire
(``bus_wire_12952``: 88.7 um of M2, 34.0 um of M3 and 12.0 um of M4 for a
97.6 um hop). 51b released the planned cells and wires to repair. Its new
nets also landed on M2 and M3, where the placement figure of M4 to M7 is
optimistic (``net82637``: 119.1 um of M3 on a 121.2 um net, 172.1 ps), so
51c estimates the changed nets with the platform's figure, which is that of
M2 and M3.

All figures are on global route parasitics at SS (setup, slew) and FF (hold)
after the stage's second round, as ``reports/global_route.txt`` gives them.

==================================  ==========  ==========  ==========  ==========
Figure                              Route       51a         51b         51c
==================================  ==========  ==========  ==========  ==========
Planned cells and wires             held        held        released    released
Estimate of changed nets            n/a         M4 to M7    M4 to M7    M2, M3
Worst setup slack                   -59.5 ps    -18.8 ps    -22.8 ps    -11.0 ps
Setup endpoints failing             124         17          15          7
Setup TNS                           n/a         -186.4 ps   -210.5 ps   -27.4 ps
Worst hold slack at FF              +6.8 ps     +10.1 ps    +10.1 ps    +9.9 ps
Pins over the transition limit      2,052       1,247       108         7
Buffers, first slew pass            n/a         3,279       7,651       8,463
Stage time                          4,006 s     1,103 s     1,109 s     1,296 s
==================================  ==========  ==========  ==========  ==========

The route column is the ``grt`` stage: its repair on placement estimates
(2,841 buffers for 1,468 slew violations and 119 hold buffers) and the route,
which has no overflow::

  Total         23011028       5454982           23.71%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 3309549 um
  [INFO GRT-0303] Global routing runtime = 00:53:26

No incremental route of the repair stage wrote a congestion report, which
the router writes only when overflow remains.

4 Detailed route
================

The detailed route of 51c (``make route-fdp_top THREADS=12``,
``flow/fdp_top/route.tcl`` with up to 30 rounds) ran beside a local CI
run on five cores for part of its time. Its rounds gave::

  round 0   112,107 violations   60.9 minutes   peak 33.2 GB
  round 1    52,253 violations   72.8 minutes   peak 34.9 GB
  round 2    49,978 violations   43.0 minutes   peak 34.9 GB

After round 1 most markers were shorts and end-of-line keep-outs on M2,
M3 and M4 (M2: 6,909 shorts, 8,619 keep-outs; M3: 9,760 shorts; M4: 6,731
keep-outs), with 2,223 cut spacing markers on V3 and V4. Round 2 changed
little (M3 shorts 9,501, M2 keep-outs 7,911). The stage was stopped at the
start of round 3 because it could not end in the session's time, so it wrote
no database and no marker report. On the slice, whose route ends
after six rounds, rounds 1 and 2 also took about as long as round 0 and the count fell
steeply only from round 3 on (25,386, 5,137, 4,035, 213, 18, 0).

5 What is open
==============

After 51c the worst setup paths run from ``u_rx_unpack/pending_position[3]``
and ``beat_framed`` into the unpacker queue's lane data (-11.0 to -1.7 ps,
five endpoints), and the core epoch's crossing into the APB side misses its
1 ns bound by 4.1 ps. Seven wire buffer inputs are over 90 ps (worst
167.3 ps at ``wire83472/A``), among the nets of the last round. The top's
final stage now runs the slice's drive step after routing, which gives such
drivers and path gates a faster threshold voltage, and what it leaves stays
for an ECO on the routed database.

The detailed route has to run to its end in a session of its own, about
four hours or more at this rate, before the final stage and sign-off.
