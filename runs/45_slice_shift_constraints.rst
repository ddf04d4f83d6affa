===================================================
Run 45: Slice sign-off with the scan enable on SE
===================================================

The shift constraints of both levels held ``scan_en`` at 1 at its port. The
ICG's test enable pin is also named SE, and OpenSTA passes no clock edge
through a gate whose SE is held at 1, so every register behind a clock gate
had no clock in shift. The project's constraint check, flat timing and the
hand-off's timing report each moved or lifted the constant by themselves,
but the committed SDC, which the sign-off command and the hand-off read,
still carried it. Commit ab947b6 holds ``scan_en`` at 1 on the scan flops'
SE pins instead, bounds the port by the shift period, and removes the three
workarounds. The slice was rebuilt from RTL on an empty build folder with
``make build/fdp_slice/a0/final.gds THREADS=8`` (scripts of commit bbf6642,
whose changes are in the top alone) and signed off on the new constraints.

1 Constraint check
==================

``flow/checks.tcl`` in shift mode on the placed slice, as the CI step runs
it:

==========================  ==================  ==================
Figure                      Old SDC             New SDC
==========================  ==================  ==================
Verdict                     FAIL                PASS
Problems listed             4,014               0
Flops without a clock       11,037 of 12,473    0
==========================  ==================  ==================

The old SDC left 16,487 endpoints unconstrained (12,473 scan inputs, which
the check skips before the chains are stitched, 2,957 inner pins and 1,057
ports). The early sign-off of the placed slice and of the top's synthesized
netlist, and the crossing check of the slice's final netlist, pass with the
new SDC. On a netlist without scan flops (synthesis) the query finds no SE
pin and nothing is held.

2 Stages
========

The stages took the times below on 8 threads, beside the top's synthesis,
placement and RTL checks, and are about twice run 42's on this machine.

==========================  ==========
Stage                       Time
==========================  ==========
Global placement            915 s
Placement and chains        62 s
Clock tree                  291 s
Global route and repair     1,261 s
Detailed route              4,417 s
Drive step and final        247 s
==========================  ==========

The figures are run 42's: global route +25.7 ps setup and +11.9 ps hold,
final +11.1 ps with 68,320 cells, the detailed route at 25,386, 5,137,
4,035, 213, 18 and 0 markers, and the same four drive swaps.

3 Sign-off
==========

``signoff run signoff/fdp_slice.toml --record --out build/signoff/fdp_slice-a0 -j 4``
took 63 minutes beside the a1 ECO::

  SIGNOFF PASS fdp_slice-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift mode is now timed through the clock gates. Its worst figures:

===================  ============  ============  ============
Item                 SS            TT            FF
===================  ============  ============  ============
Setup                +9,011.1 ps   +9,144.6 ps   +9,186.5 ps
Hold                 +21.3 ps      +14.9 ps      +7.8 ps
Output hold          +84.2 ps      +55.5 ps      +38.1 ps
Pins over 90 ps      0             0             0
===================  ============  ============  ============

The worst shift hold, +7.8 ps at FF, is the functional hold's path from
``ing_data[497]`` to ``u_in/g_entry[3].data_q[497]``, a gated register that
the old SDC left without a clock. The record in ``runs/signoff.csv`` now
counts 6 exceptions, 3,548 excepted endpoints and a 10 ns maximum delay,
which are the ``scan_en`` bound, and 58,060 timed endpoints (56,286
before). Setup, hold, power and area are unchanged.
