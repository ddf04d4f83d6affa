=============================================
Run 46: Slice a1 on run 45, full sign-off
=============================================

The a1 ECO of run 43 was run again on run 45's a0 database with
``make eco-fdp_slice THREADS=8`` (scripts of commit ab947b6), then signed off
in full at a1 with the new shift constraints. The stage's retry list was
given the one pin that run 43 had found without an access point
(``u_mrq/mrq_data\[463\]$_DFF_P_/SE``) before the run, so the first try
freed its net and ended.

1 ECO
=====

The repair, the route and the drive step repeat run 43 on its second
database::

  cells added 488, cells resized 68, resized cells moved 15, nets rerouted 1008
  Number of violations = 4720, 579, 405, 23, 1, 0
  Slew drive round 1: 28 drivers made faster, 129 pins left over 66.5 ps
  Slew drive round 2: 0 drivers made faster, 75 pins left over 66.5 ps

The stage took 2,809 s (the route 35 minutes on 8 threads at a peak of
26.3 GB), the drive step 127 s and the final database 192 s.
``make check-flops-fdp_slice`` passes (13,747 registers, clock gates and
macros, none moved), and the a1 views were written.

2 Sign-off
==========

``signoff run signoff/fdp_slice.toml -D rev=a1 --record --out build/signoff/fdp_slice-a1 -j 6``
took 47 minutes::

  SIGNOFF FAIL fdp_slice-a1 (not signed off): 27 passed; failed: rtl, record; open: electrical

The RTL comparison passes its seven items. Its one failing item, and the
record's, say only that their pending rows must go, because nothing fails
under them any more. Run 43's failing comparison was made on the first a1
database, in which the drive step had also given six counter registers an
SLVT cell. Whether that caused it was not tested.

=====================================  ===============  ===============
Figure                                 Run 43           Run 46
=====================================  ===============  ===============
Setup at SS (func)                     +4.0 ps          +4.0 ps
Hold at FF (func and shift)            +2.0 ps          +2.0 ps
Hold at SS in shift                    n/a              +15.8 ps
RTL comparison                         fail             pass
Data pins over 70 ps (SS, TT, FF)      42, 6, 1         42, 6, 1
Worst data slew at SS                  104.5 ps         104.5 ps
Changed, added, resized, moved         0.852%           0.852%
Power at TT                            44.14 mW         44.14 mW
=====================================  ===============  ===============

The frozen check passes (clock tree, logic, pins and outline unchanged)
and counts 488 cells added, 79 resized and 15 moved, with 1,403 nets rerouted, so the goal stands at 0.852%
of a0's cells against 2%. The a1
figures are in ``runs/signoff.csv``.

3 What is open
==============

The 42 pins over 70 ps lie in the per-source counters, the worst two on the
net of the wire buffer ``u_check/u_counters/wire36101``. They stay in
``signoff/pending``. A second round of the ECO on the a1 database's
extracted wires, which repairs on the real routes and routes its changes
again, is the next step.
