=====================================
Run 28: Top clock tree by branches
=====================================

Run 26's V3 clock tree clocked the top's registers between 374 and 1,207
ps (``report_clock_latency`` on placement parasitics), and its worst hold
and setup paths ran between registers whose clocks differed by 300 to 560
ps. The tree stage was rebuilt and run on V3's chains database, in scratch
folders with four and then two threads, before detailed routing of run 27
had ended. The stage script is that of this record's commit.

1 Cause
=======

The register tree's sinks are not spread evenly. About 400 registers and
36 clock gates sit in the centre region (x = 440 to 700 um), while each
slice's configuration stage (41 registers and one gate) sits on the north
edge above its slice, at x = 25, 262, 895 and 1,130 um. The tree builder
cuts its sink region into halves with equal numbers of sinks, so the
leaves of a configuration stage were joined to a branch point on the far
side of the centre. A register of S0's stage was reached so::

  clkbuf_0_clk_regs            x 578 um   arrival  457.4 ps
  clkbuf_2_3_0_clk_regs        x 733 um            704.4
  wire182994 ... wire182985    ten repair buffers back west
  clkbuf_leaf_44_clk_regs      x  22 um           1191.2

The repair buffers come from ``-repair_clock_nets`` after the tree was
balanced, so the balance never saw them. One of them runs north to south
across S2 and is one of run 27's six columns of overflow. Smaller sink clusters, ``-balance_levels`` and
``-distance_between_buffers`` changed neither the cut nor the spread
(worst latency 1,192, 1,198 and 1,075 ps in three trials).

2 Fix
=====

``flow/fdp_top/cts.tcl`` now builds the top's clock in branches:

- The configuration stages' registers and gates are taken off the clock
  port's net before the tree is built, so the tree builder sees only the
  centre (392 sinks instead of 556).
- Each stage gets a repeated line of BUFx12 every 60 um from the clock pin
  along its own row, a leaf buffer for its registers and a buffer behind
  its clock gate.
- Each clock gate whose registers come more than 15 ps before the mean of
  the top's registers gets BUFx2 stages ahead of its clock pin (30 buffers,
  the skid buffer's gate 104 ps early among them).
- The register tree, the slice branch and the four stage lines are then
  balanced on their mean arrivals at SS, the slices' counted with their
  view's 409.4 ps, by BUFx2 stages at each branch's root (92 buffers).

The mean arrivals after the balance::

  Round 5: registers 845.9, stage0 850.8, slices 844.1, stage1 854.0, stage2 851.9, stage3 846.0 ps

3 Results
=========

Figures at the tree stage, on placement parasitics, with the flow's
constraints (scan enable free), before and after the stage's own repair.

=================================  ==================  ==================
Figure                             V3 (run 26)         Branches
=================================  ==================  ==================
Register clock arrival at SS       374 to 1,207 ps     786 to 900 ps
Setup before repair                -654.1 ps           -509.5 ps
Endpoints failing setup            309                 13
Hold before repair                 -358.0 ps           -85.8 ps
Endpoints failing hold             3,715               2,686
Setup after repair                 -32.2 ps            -256.1 ps
Setup TNS after repair             -0.288 ns           -0.256 ns
Hold after repair                  -117.4 ps           +8.4 ps
Hold TNS after repair              -2.22 ns            0
Hold buffers                       13 (RSZ-0064)       5,324
Cells after the stage              109,637             105,763
=================================  ==================  ==================

The arrival range at SS is that of every top register's clock pin, from a
script that read the tree database (the slices' pins, at 434 ps, are
counted with their 409 ps inside). The one setup endpoint left is a scan
path from S3's configuration stage to ``u_apb/u_master.answer_rdata[27]``,
560 um long through 40 BUFx2 that placement's repair strung along it. In
both sign-off modes the path is not timed at 1
GHz: ``scan_en`` is 0 in func, and shift runs at 100 MHz.

The stage ran twice, once from a scratch copy and once from the committed
script, with the same figures.

4 Global route
==============

A first global route of this tree was stopped after three rounds, because
it and run 27's detailed route together left under 3 GB of free memory.
It ran again once run 27's route had ended, from the committed script's
tree database with the global route stage of commit b15d846 (4 threads,
49 minutes):

=============================  ============  ============
Figure                         V3 (run 27)   Branches
=============================  ============  ============
Slew buffers before the route  2,903         2,954
Hold buffers before the route  235           18
Overflow M3                    797           799
Overflow M5                    202           6
Overflow M7                    202           200
Total overflow                 1,238         1,046
Worst setup slack              -285.6 ps     -366.8 ps
Setup TNS                      -306.1 ns     -177.7 ns
Worst hold slack               -66.7 ps      -46.3 ps
Hold TNS                       -40.2 ns      -6.7 ns
=============================  ============  ============

Figures are on global route parasitics with the flow's constraints. The
clock net across S2 is gone, and the five signal nets across S0 and S1
remain. The worst setup path is again the scan path of section 3 (-366.8
ps), so the functional worst slack at this stage is not known from this
report. This tree was not taken to detailed routing in this pass.

5 Not done
==========

Run 27 was routed with V3's tree, so the routed top of this pass does not
have this tree. Why hold
repair needed 5,324 buffers here against 13 in V3, whose repair stopped
early (RSZ-0064), was not traced; they count against the hold-buffer
target. The BUFx2 stages at the branch roots are not shared between
branches, so 5% OCV applies to up to 400 ps of a stage line's delay.
