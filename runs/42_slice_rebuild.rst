======================================
Run 42: Slice rebuilt on a new machine
======================================

The build folder was lost with the machine that held it, so the slice was
rebuilt from RTL with ``make build/fdp_slice/a0/final.gds THREADS=8`` on an
empty build folder, from the scripts of commit 475467e. The run stands for
run 15b, which it repeats.

1 Stages
========

The stages took the times below on 8 threads. The top's global placement
ran beside the slice's detailed route.

==========================  ==========
Stage                       Time
==========================  ==========
Synthesis                   about 1.5 minutes
Floorplan to scan           8 s
Global placement            502 s
Placement and chains        35 s
Clock tree                  143 s
Global route and repair     555 s
Detailed route              2,064 s
Drive step and final        131 s
GDS                         about 1 minute
From RTL to GDS             59 minutes
==========================  ==========

2 Figures
=========

The global route and the final database give the figures of run 15b::

    global route    overflow 0, worst slack max 25.7, worst slack min 11.9
    final           worst slack max 11.1, standard cells 68320
    Slew drive round 1: 4 drivers made faster, 11 pins left over 85.5 ps
    Slew drive round 2: 0 drivers made faster, 4 pins left over 85.5 ps

The drive step chose the same four drivers as in run 15b (three counter
buffers to SLVT, one OA33 to LVT). The detailed route ended with no marker
after six rounds (25,386, 5,137, 4,035, 213, 18, 0 markers). Run 15's
rounds were not recorded, so they are not compared here.

3 Sign-off
==========

``signoff run signoff/fdp_slice.toml --out build/signoff/fdp_slice-a0 -j 4``
on this database took 35 minutes, beside the top's global route and the
slice's a1 ECO::

  SIGNOFF PASS fdp_slice-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 15b's in ``runs/signoff.csv`` (setup +11.1 ps at SS,
hold +7.754 ps at FF, power 44.132 mW, 50,285 cells after synthesis, about
533,160 um of wire). It was run without ``--record``, so the file was not written
again.
