=======================================
Run 41: Slice a1 ECO on run 15b's slice
=======================================

Run 41 ran the a1 ECO stage (``make eco-fdp_slice THREADS=4``, with run
15b's a0 files named old) on the signed-off a0 slice of run 15b. The first
try, on run 15's database before the slew drive step, was stopped by the
kernel for want of memory in its routing stage beside the top's global
route and two sign-off runs, and was started again on run 15b.

The repair on the a0 wires and the new estimates gave the figures below,
in ``build/fdp_slice/a1/reports/eco.txt``.

==================================  ==============  ==============
Figure                              a0 wires        After repair
==================================  ==============  ==============
Setup at SS                         +11.1 ps        +11.1 ps
Hold at FF, 10 ps uncertainty       +3.9 ps         +5.7 ps
Pins over 70 ps                     547             12
==================================  ==============  ==============

The ECO added 177 cells and resized 13, of which 5 moved, 190 of the 68,325
instances of a0 (0.28%, against 1.848% on run 12's slice in run 40), and
346 nets are routed again. The wider slew margin of runs 14b and 15 left
far fewer pins between 70 and 90 ps than run 12 did (3,033). The 12 pins
left over 70 ps are on drivers that the stage did not change, and they are
listed in the report.

The route of the changed nets was run again on its own with four threads,
since the first try had been stopped by the kernel. It took 8,073 s and its
20 rounds, and ended with 7 markers::

  [INFO DRT-0199]   Number of violations = 9032.
  [INFO DRT-0199]   Number of violations = 3017.
  [INFO DRT-0199]   Number of violations = 99.
  [INFO DRT-0199]   Number of violations = 12.
  [INFO DRT-0199]   Number of violations = 7.

``signoff run signoff/fdp_slice.toml -D rev=a1`` on the merged database
does not pass. The frozen check (0.285% of the instances changed), hold
(+2.7 ps at FF with 10 ps of uncertainty), power (44.1 mW), IR drop
(0.65%), the benches, equivalence and the placement pass, and these fail::

  FAIL  grid         fail pins: 663608 supply pins are on no net of their kind
  FAIL  lvs          fail shorts: 3 shorts: u_check/u_counters/_12553_ to u_check/u_counters/net18408, ...
  FAIL  electrical   fail slew/func/SS: 381 pins over; worst u_check/u_counters/_18719_/A2 0.1228 ns (at most 0.07)
  FAIL  slack        fail setup/func/SS: -0.018654 ns (at least 0), u_in/head_entry[0]$_SDFFE_PN0P_/QN to u_check/s2_released[5]$_DFF_P_/D
  FAIL  routing      fail rules/Corner_Spacing/M3: 372 in .../routing/violations.txt
  FAIL  drc          fail rule/M3.S.6: 123 of 'Min. corner-to-corner spacing between two M3 : 20nm'

The causes, as read from the reports:

- Grid. The merged database is read from DEF, which carries no global
  connection rules, so the fillers of the final stage were left off both
  rails. The merge stage now sets the power grid stage's rules again.
- Routing, DRC and LVS. About 800 corner spacing and end-of-line markers
  stand between new wires and kept ones, most of them among the per-source
  counters. The route session holds every kept net as special wiring and
  reported none of them, so its router does not appear to check these rules
  against special wiring. The 3 shorts are among the 7 markers that the
  router left. The changed nets must be routed with the kept nets as
  regular wires, which the memory of one session has not allowed so far.
- Slew. Of the 353 pins over 70 ps at SS, 73 are driven by cells that the
  ECO added. Their detailed routes through the counters give up to 122.8 ps
  where the repair's estimates on global routes gave under 70 ps. The other
  280 are on a0 drivers, and which of their nets were routed again has not
  been traced.
- Setup. The three misses are on a0's worst path, from the ingress queue's
  head pointer into the credit check, which had +11.1 ps in a0. Which of its
  nets changed has not been traced.

The flow's own report of the a1 database also reads its SPEF back into a
database without hierarchy, in which 53,352 drivers find no parasitics, so
its hold figure (-21.4 ps) is not a measurement. The sign-off command times
hold from its own extraction and passes it.

a1 is therefore not signed off. The next ECO routes the changed nets with
every other net as regular wiring, keeps the nets of paths with less than
30 ps of setup slack from being routed again, and repairs slew once more on
the extracted a1 wires before its route.
