======================================================
Run 43: Slice a1 ECO routed with the a0 wires in place
======================================================

Run 43 ran the a1 ECO (``make eco-fdp_slice THREADS=8``, commit 9e5a221)
on run 42's slice, which repeats the signed-off slice of run 15b. Against
run 41 it changes three things, each from a cause that run 41 found:

- The changed nets are routed in the repair session, with every other
  net's a0 wires in place as regular wiring. Run 41 routed them in a
  session of its own with the kept nets as special wiring, which its
  router did not check for corner spacing and end-of-line rules, and it
  read its database back from DEF without hierarchy or supply rules.
- Slew is repaired 5% inside 70 ps instead of at 70 ps, and setup with
  15 ps of margin instead of 5 ps, since the routes of run 41 cost a0's
  worst path 30 ps.
- The drive step of a0 (``flow/slew_drive.tcl``) follows the route, and
  gives each driver of a pin within 5% of 70 ps on the extracted wires the
  next faster threshold voltage.

1 Repair
========

The repair on the a0 wires, in ``build/fdp_slice/a1/reports/eco.txt``::

    Before, on the a0 wires
    worst slack max 11.1
    worst slack min 3.9
      pins over the transition limit            547

    Changes
      a0 instances                            68325
      cells added                               488
      cells resized                              68
      resized cells moved                        15
      nets rerouted                            1008

    After repair, on a0 wires and new estimates
    worst slack max 17.1
    worst slack min 5.2
      pins over the transition limit              8

The 5% slew margin added 488 cells where run 41 added 177 at no margin.

2 Route
=======

The first route stopped in its third round on a pin of a net that the ECO
had not changed::

    [ERROR DRT-1231] Pin u_mrq/mrq_data\[463\]$_DFF_P_/SE does not have access point

A second route in the same session, with that net's wires removed, began
at 26,478 markers, about what a route of the whole slice starts with, so
the first route had left the database without the a0 wires. That session
was then stopped by the kernel for want of memory beside the top's global
route and the slice's a0 sign-off. The stage now writes such a pin to a
retry list and fails, and make runs it again from a0 with the pin's net
freed together with the changed nets. With the list holding that pin, the
route ended with no marker in six rounds and 26 minutes on eight threads,
at a peak of 26.3 GB::

    [INFO DRT-0199]   Number of violations = 4720.
    [INFO DRT-0199]   Number of violations = 579.
    [INFO DRT-0199]   Number of violations = 405.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The drive step then made 34 drivers faster and left 53 pins over 66.5 ps
on drivers that are SLVT already::

    Slew drive round 1: 34 drivers made faster, 123 pins left over 66.5 ps
    Slew drive round 2: 0 drivers made faster, 53 pins left over 66.5 ps

The flow's final report, now read on a database with its hierarchy, gives
+4.0 ps of setup and +1.8 ps of hold with 10 ps of uncertainty.

3 Sign-off
==========

``signoff run signoff/fdp_slice.toml -D rev=a1 --out
build/signoff/fdp_slice-a1 -j 6`` took 38 minutes beside the top's last
repair and CI::

  SIGNOFF FAIL fdp_slice-a1 (not signed off): 22 passed; failed: rtl, grid, routing, drc, lvs, slack; open: electrical, record

The grid, routing, DRC, LVS and slack checks failed only on their pending
rows from run 41, under which nothing fails any more, and the rows were
taken out. The table compares the two ECO runs.

==========================================  ==================  ==================
Figure                                      Run 41              Run 43
==========================================  ==================  ==================
Cells added, resized, moved                 177, 13, 5          488, 85, 15
Changed share of a0 (frozen check)          0.285%              0.861%
Nets routed again                           346 (repair)        1,403 (frozen)
Setup at SS                                 -18.7 ps            +4.0 ps
Hold at FF, 10 ps uncertainty               +2.7 ps             +2.0 ps
Data pins over 70 ps at SS, TT, FF          381, 60, 47         42, 6, 1
Worst data slew at SS                       122.8 ps            104.5 ps
Router markers                              7                   0
Routing check, DRC, LVS                     about 800, 188, 3   clean
Filler supply pins on no rail               663,608             none
Power at TT, IR drop                        44.1 mW, 0.65%      44.1 mW, 0.65%
==========================================  ==================  ==================

The frozen check, the goal of at most 2% changed, equivalence with the
synthesis netlist, the benches, gate-level runs, coverage, mutants,
crossings, corners and power pass. ``make check-flops-fdp_slice`` was not
run on this database.

The RTL comparison failed, which it did not in run 41 or in run 42's a0
sign-off::

  fail registers: 8550 of 10550 registers' next states differ from the RTL: u_check.s2_addr[0], ...

Its list has 8,475 registers unmatched and 4,690 registers of the final
netlist that it finds only there, among them ``u_cfg.region_shift[0]``,
which the RTL has. The a1 netlist keeps a0's register names (the frozen
check's logic item passes, and ``u_cfg.access_request`` and
``u_check/s2_addr[0]`` read the same in both netlists), and equivalence
with the synthesis netlist passes, so the failure is not understood. The
check alone was started again and had not ended when this record was
written.

4 Registers kept
================

``make check-flops-fdp_slice`` failed on that database: the drive step had
given six registers of the per-source counters an SLVT cell, which the a1
rules forbid for registers, although none moved::

  FAIL no register, clock gate or macro moved               6 changed: {u_check/u_counters/g_source\[175\].released_q\[5\]$_SDFF_PN0_ was {SDFHx1_ASAP7_75t_L ...}, is {SDFHx1_ASAP7_75t_SL ...}} ...

The drive step now leaves registers and clock gates alone (commit after
1381c2b), which in a0 changes nothing, since its four drivers are
combinational. The a1 drive step and final stage were run again on the
same route: 28 drivers made faster, and the check passes::

  PASS: registers, clock gates and macros where the start placed them

``signoff run ... -D rev=a1 --only frozen,electrical,slack,goals`` on the
new database gives the same setup (+4.0 ps), hold (+2.0 ps) and the same 42
pins over 70 ps, and the frozen check passes with 488 cells added, 79
resized and 15 moved, 0.852% of a0's 68,320 cells. The goals could not be
judged in that partial run, which measures no placement figures. The full
sign-off above was made on the first database, and was not repeated.

5 What is open
==============

- Slew. The 42 pins over 70 ps at SS lie in the per-source counters. The
  worst two, 104.5 and 103.8 ps, are gates on the net of a wire buffer that
  the ECO added (``u_check/u_counters/wire36101``), made SLVT by the drive
  step, whose detailed route is longer than the repair's estimate. A second
  round of repair on the extracted a1 wires, which can buffer or upsize and
  route again, is the next step, with room in the 2% bar (0.852% used).
- The RTL comparison, above.
- The full sign-off on the second database, the a1 views, the top's ECO
  and ``--record`` for a1.
