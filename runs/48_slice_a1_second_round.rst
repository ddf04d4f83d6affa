==========================================
Run 48: Slice a1, second round of the ECO
==========================================

Run 46 left 42 data pins over the a1 limit of 70 ps, in the per-source
counters, on nets of buffers that its repair had added and whose detailed
routes were longer than their global routes. Run 48 gave the ECO a second
round on the first round's extracted wires (``flow/eco.tcl`` with
``ECO_ROUND=second``), and the drive step a setup pass. The first round is
run 46's own (its route database kept as ``eco_first.odb``, with the retry
pin of run 46 in its list), so only the extraction, the second round, the
drive step and the final stage ran, with
``make eco-fdp_slice THREADS=8`` and the first round named old.

1 Second round
==============

The second round reads the first round's route with its extraction, where
84 pins are over 70 ps before the drive step, and repairs, legalises and
routes as the first round does. Three versions were tried in turn.

=====================================  ============  ============  ============
Figure                                 5% margin     15% margin    5%, wires +10%
=====================================  ============  ============  ============
Cells added                            43            1,819         48
Cells resized                          43            268           71
Resized cells moved                    3             57            3
Nets rerouted                          158           3,523         213
Route rounds, markers                  1,202 to 0    not routed    1,442 to 0
Drive step, pins left over 66.5 ps     11            n/a           11
Pins over 70 ps, flow extraction       14 (74.7 ps)  n/a           0
Setup at SS, flow extraction           +1.4 ps       n/a           -6.5 ps
=====================================  ============  ============  ============

With the first round's 5% margin, the new nets again came out longer than
their estimates, up to 74.7 ps against the target of 66.5 ps (12% over).
A 15% margin on every net took 1,819 cells for the nets between 59.5 and
70 ps, which with the first round's 582 would have taken the slice past its
2%, so it was stopped before its route. The kept version leaves the margin at 5% and estimates the nets
that the round changes with the layers' and the signal wire's resistance
and capacitance 10% higher. Scaling the layers alone changed nothing
(43 buffers again), because repair spaces its buffers by the signal wire's
figures. The round took 3,078 s, its route 1,442 markers to 0 in seven
rounds.

2 Setup in the drive step
=========================

The slew buffers of the second round lengthened one counter path, and the
flow's extraction found it 6.5 ps short::

  u_check/u_counters/load_slew36058/Y (BUFx4_ASAP7_75t_L)     45.6  842.1
  u_check/u_counters/wire36509/Y (BUFx2_ASAP7_75t_SL)          50.9  893.1
  ...
  u_check/s2_released[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)              1206.1
                              -6.5   slack (VIOLATED)

The drive step (``flow/slew_drive.tcl``) now also gives every gate on a
path with less than 5 ps of setup slack the next faster threshold voltage,
as it does for slew, so no wire moves::

  Slew drive round 1: 11 drivers made faster, 16 pins left over 66.5 ps
  Setup drive round 1: 4 paths under 5 ps, 26 gates made faster
  Setup drive round 2: 0 paths under 5 ps, 0 gates made faster
  worst slack max 16.5

On run 45's a0 route the same step finds no path under 5 ps and lists the
same four drivers as before, so a0's final database does not change.

3 Sign-off
==========

``make check-flops-fdp_slice`` passes (13,747 registers, clock gates and
macros, none moved), and
``signoff run signoff/fdp_slice.toml -D rev=a1 --record --out build/signoff/fdp_slice-a1 -j 6``
took 50 minutes::

  SIGNOFF PASS fdp_slice-a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its first try failed only on the pending row of the slew misses, which
nothing failed under any more, and passed once the row was removed.

=====================================  ===============  ===============
Figure                                 Run 46           Run 48
=====================================  ===============  ===============
Setup at SS (func)                     +4.0 ps          +16.5 ps
Hold at FF (func and shift)            +2.0 ps          +2.0 ps
Hold at SS in shift                    +15.8 ps         +14.9 ps
Data pins over 70 ps (SS, TT, FF)      42, 6, 1         0, 0, 0
Worst data slew at SS                  104.5 ps         under 70 ps
Cells added, resized, moved            488, 79, 15      536, 147, 15
Changed against a0's 68,320 cells      0.852%           1.022%
Power at TT                            44.14 mW         44.15 mW
Sign-off                               fail (slew)      SIGNOFF PASS
=====================================  ===============  ===============

The frozen check passes (clock tree, logic, pins and outline as at a0).
The a1 figures are in ``runs/signoff.csv``. The a1 views for the top
(``make eco-views``) and the a1 hand-off (``make handoff-a1-fdp_slice``)
were written again from this database (``runs/handoff_fdp_slice.rst``).

4 What is open
==============

Nothing at the slice. The first round was not run again with the new
scripts, which leave it as it was (``ECO_WIRE_SCALE=1.0``), so a clean
build repeats it as run 46 did.
