==========
Own Checks
==========

The project's own checks (Whiting-FDP Verification Plan, section 7) were run
on the views that exist before the first full pass: the RTL, the slice placed
by run 05, the top after global placement (run 04), and the slice stitched
and given a clock tree by the slice flow under development. Only the
four-state simulation ran on its final input. Every figure from a placed
database or netlist is not final, and the timing figures without parasitics
are estimates. The checks were run with 2 threads.

1. Four-state reset simulation
==============================

``make fourstate`` on the RTL of ``fdp_top`` (Icarus 13, seed 1) passed. The
run took 1.4 minutes for 9,562 core cycles, and 153 requests reached
``mreq_`` and 564 beats left on ``tx_``. Seeds 2 and 3 passed as well (146 and
134 requests).

::

    pass rx_ready                                         known on all 9559 cycles
    pass tx_sof                                           known on all 9557 cycles
    pass mreq_write                                       known on all 9557 cycles
    pass apb_pslverr                                      known on all 952 cycles
    pass mreq_addr, mreq_tag, mreq_data while mreq_valid  known on all 175 cycles
    PASS: fdp_top four-state, 12 targets met

A first version checked every core output from edge R+3, and ``tx_sof`` was
unknown in that one cycle at power-on. The packer takes its reset from a
registered copy of the core reset register, one cycle later (Whiting-FDP
Specification, section 4.2), and ``tx_valid`` is low in that cycle, so the
outputs that are not gated by the reset register are now checked from R+5,
when the last copy has reached the slices' units.

The check was seen to fail on a copy of the RTL in the build folder with the
reset of ``mreq_write`` in ``fdp_mem_arb`` removed
(``tests/cases/fourstate_mreq_write_reset.patch``)::

    FAIL mreq_write                                       unknown on 1402 of 9557 cycles, first at 6000, clk cycle 6
    FAIL: fdp_top four-state, 1 targets missed

Run again on the RTL of commit aeab72a, the check failed::

    FAIL tx_sof                                           unknown on 1200 of 9557 cycles, first at 6000, clk cycle 6
    FAIL: fdp_top four-state, 1 targets missed

The same failure came on the RTL of the merge that joined the check to the
design (931c028), and not on the RTL of the check's own line, whose packer
reset its ``tx_sof`` register. Commit 56aa3e2 had made the packer's output
register the head of the link stage, and its payload registers, ``tx_sof``'s
among them, have no reset. Commit 311a531 qualifies ``tx_sof`` by the head's
valid, and the check passes its 12 targets on that RTL.

2. Cell mix
===========

``scripts/check_cells.tcl`` was run on the databases below. Only the slice
flow's ``cts.odb`` and ``global_route.odb`` have been through hold repair
(with a 10 ps margin).

=====================================================  ===========  =======  ==============  ===================
Database                                               Std. cells   SLVT     Hold buffers    All buffers (area)
=====================================================  ===========  =======  ==============  ===================
``fdp_slice`` placed, run 05 (``place.odb``)           55,940       15.4%    0               14.6%
``fdp_top`` after global placement, run 04             106,645      6.2%     0               49.0%
``fdp_slice`` after clock tree, hold repair             63,532       14.5%    3.25%           24.2%
``fdp_slice`` after global routing                     63,867       14.5%    3.49%           24.5%
Slice trial hold repair, 120 ps margin at FF           73,731       11.7%    17.1% (FAIL)    29.2%
Same, every second LVT and RVT cell made SLVT          73,731       55.9%    17.1% (FAIL)    29.2%
=====================================================  ===========  =======  ==============  ===================

The two trial databases were made in the build folder from the placed slice
with ideal clocks. The hold repair inserted 17,791 instances named ``hold``
and a number, most of them under a module path (``u_mrq/hold36985``, an
``HB4xp67_ASAP7_75t_R``), although its log reported 1,835. A first version of
the check matched the name at the top only and counted 6,425 of them (6.2%,
a pass), so it now matches the last path element. The same difference shows
on ``cts.odb``: 1,795 hold buffers carry a name at the top of the hierarchy,
which is the count of the slice flow's own record (1.8% of the area), and
1,477 more sit under ``u_rspq`` and ``u_check``, for 3,272 in all and 3.25%.
Both figures are within the 8% limit.

3. Scan shift simulation
========================

The slice's chains were stitched by the slice flow under development (its
``chains.odb`` and ``scan_chains.txt``, four chains of 3,119 flops by
location). ``make scan-shift`` wrote the netlist from that database and
passed against the chain list::

    pass chain 0 shifts scan_in to scan_out       3119 flops, arrives inverted as listed
    pass chain 3 shifts scan_in to scan_out       3119 flops, arrives inverted as listed
    pass every scan flop on one chain             12476 of 12476 scan flops
    PASS: scan shift, 4 chains

With the SI pin of ``u_in/g_entry[3].data_q[149]`` opened in a copy of that
netlist, the check failed::

    FAIL chain 0 shifts scan_in to scan_out       pattern never arrives (12732 shift cycles)
    FAIL every scan flop on one chain             9357 of 12476 scan flops
    FAIL: scan shift, 2 targets missed

Before that netlist existed the simulation was built on the placed slice of
run 05, stitched in the build folder into four chains by location, where it
also passed. Icarus ran that netlist at about 22 cycles a second, too slow for
the 12,732 cycles that the slice needs and far too slow for the top, so the
check runs in Verilator. Its C++ took 14.5 minutes to compile at ``-O1`` and
27 seconds at ``-O0``, and the whole check takes under two minutes at
``-O0``. The check also passed on the slice's ``cts.odb``, with its clock
tree, on its ``global_route.odb``, and on the chains as the slice flow
stitched them again later.

A 20-chain scan shift of the top after global placement with the stitched
slices passed for the 16 slice chains (3,119 flops each, inverted) and failed
for the top's own chains 16 to 19, which are not stitched yet (49,904 of
62,588 scan flops on chains).

4. Clock skew and flat timing
=============================

The per-level skew report was run on the slice with its clock tree (the slice
flow's ``cts.odb``) at SS, with parasitics estimated from placement::

    FAIL extracted parasitics read                                none, estimated from placement
    pass clk arrival spread at fdp_slice flops, at most 100 ps    82.3 ps over 12476 flops (0 unread), 345.2 ... to 427.5 ...
         clk arrival at macro clock pins, for reference           414.8 to 445.6 ps
    pass clk skew on the worst setup paths, at most 100 ps        78.5 ps over 5000 paths (0 unread), u_check/u_credit/u_macro to ...
    pass clk skew on the worst hold paths, at most 100 ps         38.8 ps over 5000 paths (0 unread), ...
    FAIL: fdp_slice clock skew at SS (estimate without extraction), 1 targets missed

On the slice flow's ``global_route.odb``, with the same estimate, the
spread was 81.7 ps and the path skews 77.2 ps (setup) and 39.2 ps (hold).

A first version took the path skew from ``report_clock_skew``, which gave
254.8 ps for setup. Its worst case was a clock-gating check, from
``u_in/write_pointer[0]`` to the clock pin of the gate of
``u_in/g_entry[3]``, which sits ahead of its flops in the tree by design. The
path skew is now measured between registers only.

The same report on the top after global placement (run 04), which has no
clock tree, read a spread of 47,076 ps over 12,641 flops, and so failed.

``make flat-timing`` was run without parasitics on the netlist of the top after
global placement (run 04) with the slice's netlist from ``cts.odb``, so that
the slices had a clock tree and the top had none. Each session took 6 to 17
minutes. Every timing line of these runs shows the missing top-level tree, not
the design, and the runs fail as they must::

    pass four slices linked from the slice netlist                4 found
    FAIL parasitics of both levels read                           none, so every figure is an estimate
    FAIL clk arrival spread at all flops, at most 100 ps          1599.9 ps over 62488 flops (0 unread), ...
    FAIL setup slack across the slice boundary                    -1536.3 ps, u_rsp_route.rsp_data[4]$_DFF_P_/QN to g_slice[0].u_slice/...
    FAIL hold slack across the slice boundary                     -1797.6 ps, g_slice[1].u_slice/u_mrq/mrq_data[466]$_DFF_P_/QN to ...
    FAIL: flat timing, func at SS (estimate without parasitics), 8 targets missed

The figures of the two sessions run are listed below.

========================================  ==============  ==============
Figure (estimate, no parasitics)          func at SS      shift at FF
========================================  ==============  ==============
Flop arrival spread, 62,488 flops         1,599.9 ps      750.2 ps
Skew on the worst setup paths             1,552.0 ps      727.0 ps
Skew on the worst hold paths              1,599.9 ps      750.2 ps
Setup slack across the slice boundary     -1,536.3 ps     +4,377.8 ps
Setup slack, all paths                    -2,146.2 ps     +538.6 ps
Hold slack across the slice boundary      -1,797.6 ps     -750.5 ps
Hold slack, all paths                     -2,089.5 ps     -923.2 ps
========================================  ==============  ==============

The first session in ``shift`` stopped on a Tcl error, because clock pins
behind the clock gates had no finite arrival: OpenSTA passes no edge through
a gate whose SE is held at 1. An arrival that cannot be read now counts as a
failure of the skew lines, and in ``shift`` the check leaves ``scan_en`` free
(Whiting-FDP Verification Plan, section 7.4). On the slice in ``shift`` at FF
that took the flops with an arrival from 1,434 to all 12,476, with a spread of
69.9 ps. The check was also seen to fail when the final netlists do not
exist::

    Error: cannot read file build/signoff/fdp_top-a0/layout/final.v.
    FAIL: flat timing of func at SS did not finish, see build/flat/missing/func_SS.log

To exercise the SPEF path, each level's parasitics were estimated from
placement and written as SPEF by ``estimate_parasitics -spef_file`` in the
build folder, and ``func`` at SS was timed with them. The slice's SPEF was
read for each instance, but the new annotation line failed with 31,426
drivers unannotated and 53,950 partly annotated: that writer leaves the ``/``
in flattened instance names (``u_apb/_0766_``) unescaped, and OpenSTA reads
it as a hierarchy divider, with a warning only. The slack and skew lines of
that run (spread 5,348.6 ps, setup -4,073.1 ps and hold -4,534.0 ps) show the
top's missing clock tree as before. The per-level report read the slice's
SPEF in OpenROAD and gave the same figures as the estimate above (82.3 ps).

A first version of the flat script read the SPEF before the constraints
only. The constraints set the port loads, which are timed wrongly until the
SPEF is read again, so it is now read a second time after them.

5. Routed slice of run 11
=========================

On the slice's final database of run 11 (commit 3817802), with the parasitics
that its full sign-off run extracted, the checks gave the results below::

  pass SLVT at most 32% of standard cells                   12.1% (8076 of 66884; LVT 43.4%, RVT 44.5%)
  pass hold buffers under 8% of standard-cell area          3.42% (3561 buffers, 345.4 of 10084.1 um2)
  PASS: scan shift, 4 chains
  FAIL clk arrival spread at fdp_slice flops, at most 100 ps    104.4 ps over 12474 flops (0 unread)
  FAIL clk skew on the worst setup paths, at most 100 ps        112.3 ps over 5000 paths (0 unread)
  pass clk skew on the worst hold paths, at most 100 ps         70.9 ps over 5000 paths (0 unread)

The scan shift ran through the routed netlist (``final.v``) with the chain
list of the stitching, and every chain of 3,117 to 3,119 flops arrived
inverted as listed. The skew misses stand in ``signoff/pending`` under
``skew-fdp_slice``; the clock balance of run 11b is meant to remove them.

6. Routed top of run 29 (run 30)
================================

On run 29's databases, rebuilt in run 30 at commit 32e364e, the checks gave
the results below. The cell mix and the skew were read on the final
databases, the scan shift on copies of both levels' final netlists, and
the skew with the top's own extraction (``final.spef``)::

  pass SLVT at most 32% of standard cells                   8.6% (9596 of 111080; LVT 66.7%, RVT 24.7%)
  pass hold buffers under 8% of standard-cell area          3.52% (5110 buffers, 506.0 of 14381.5 um2)
  PASS: scan shift, 20 chains
  FAIL clk arrival spread at fdp_top flops, at most 100 ps      196.4 ps over 12659 flops (0 unread)
  FAIL clk skew on the worst setup paths, at most 100 ps        167.9 ps over 2058 paths (0 unread, 2942 to or from a block left to flat timing)
  FAIL clk skew on the worst hold paths, at most 100 ps         158.8 ps over 380 paths (0 unread, 4620 to or from a block left to flat timing)

The scan shift passed through all 20 chains: 16 slice chains of 3,116 to
3,119 flops and the top's four chains of 4,220, 4,220, 4,219 and 100
flops, 62,651 scan flops in all. The skew on the slice was the same as in
run 12 (132.6 ps spread, 102.8 ps on setup paths).

The per-level skew check used to count paths to and from a slice's clock
pin like paths between flops. A slice's registers are clocked its internal
latency after that pin, so run 29's 880 ps on such paths was no skew. Such
paths are now left out and counted, since only flat timing sees both ends,
and the worst top paths are then within the packer, 167.9 ps on setup and
158.8 ps on hold. The check still fails on the spread of the top's own
registers.

Flat timing (``make flat-timing``) linked both levels' final netlists,
read the parasitics that the sign-off runs of run 30 extracted (the top's
timing part and the slice's full run), and timed both modes at SS and FF,
each in a session of its own. The table below gives its figures.

========================================  ============  ============  ============  ============
Figure                                    func SS       func FF       shift SS      shift FF
========================================  ============  ============  ============  ============
Flop arrival spread, 62,551 flops         234.1 ps      194.4 ps      234.1 ps      194.4 ps
Skew on the worst setup paths             179.0 ps      160.2 ps      179.0 ps      160.2 ps
Skew on the worst hold paths              158.8 ps      135.4 ps      158.8 ps      135.4 ps
Setup slack across the slice boundary     -376.6 ps     +185.5 ps     +2,683.4 ps   +3,545.8 ps
Setup slack, all paths                    -376.6 ps     +136.8 ps     +562.0 ps     +777.5 ps
Hold slack across the slice boundary      +20.6 ps      -16.2 ps      +20.6 ps      -16.2 ps
Hold slack, all paths                     -43.3 ps      -68.5 ps      -43.3 ps      -68.5 ps
========================================  ============  ============  ============  ============

Every session also failed on 144 drivers without parasitics, as in run 27.
The latest flops are in S0 (``u_check/clear_index``, 1,072.5 ps at SS) and
the earliest in the top's unpacking logic (838.5 ps), so the spread across
the hierarchy is the top's own 196.4 ps widened by S0's latency. The worst
setup path is the top's own worst path seen from inside S0 (-376.6 ps
against -371.0 ps from the view), and the worst hold path across the
boundary runs from the ingress queue's valid register into S1's input
counter at FF. In shift, setup passes at 100 MHz and hold is the same as
in func, because the flat script times the scan paths between registers and
not those from ``scan_in``.

7. Power and static IR drop
===========================

This check was withdrawn once the top's locked limits named only the egress
buffer's macro: the sign-off command's power and IR checks then ran on run
31's database, at the workload's activity, and gave 224.5 mW and 2.482% on
VDD and 2.424% on VSS (``signoff/pending``). The own check read the same
database at OpenSTA's default activity and added no figure that the command
does not give, so ``make ir-LEVEL`` and its scripts were removed. Its
record follows.

The sign-off command's power and IR checks stopped at the top before any
figure, because the top's limits give the power of all three SRAM types and
two of them are placed only inside the slices (``signoff/pending``). The
own check ``make ir-LEVEL`` stands in. It reads the level's final database
and flow extraction at TT in OpenROAD, gives each SRAM its view's power plus
the limits' figure, as the sign-off command counts it, and each slice the
power of the slice's own sign-off run (42.87 mW), and solves each supply
net with PDNSim, fed over the straps of its grid's top layer. The standard
cells draw the power that OpenSTA propagates from its default activity,
which on the slice is 68.7 mW against the 12.4 mW that sign-off reads with
the workload's activity, so both figures are estimates.

On the slice the check reads close to the sign-off command, and on the top
it fails::

  fdp_slice  power at TT 99.30 mW (views 88.30 mW, fixed 11.00 mW in 5 macros)
  pass IR drop on VDD at most 0.8%   0.697% (4.88 mV at u_rspq/u_header/u_macro, 377,653 nodes)
  pass IR drop on VSS at most 0.8%   0.667% (4.67 mV, 377,653 nodes)
  fdp_top    power at TT 301.92 mW (views 118.43 mW, fixed 183.49 mW in 8 macros and blocks)
  FAIL IR drop on VDD at most 1.2%   2.736% (19.15 mV at u_tx_pack/wire193733 (572.0, 165.0), 4,397,580 nodes)

The slice's sign-off run reads 0.622% on VDD and 0.658% on VSS. The top's
VSS solution was stopped for memory while the routing check ran beside it,
so its VSS drop is not read. The worst VDD node lies in the row just above
the egress buffer, where its neighbours within 6 um read 3.7 mV, and its
cause is not traced. The check failed as meant when the slice's sign-off
report was missing (``IR_SLICE_OUT`` naming an empty folder).

8. Routed top of run 31
=======================

On run 31's final database the cell mix and the scan shift gave the
results below, the scan shift on a copy of the top's final netlist with
the slice's::

  pass SLVT at most 32% of standard cells                   8.7% (9458 of 109218; LVT 66.0%, RVT 25.3%)
  pass hold buffers under 8% of standard-cell area          3.67% (5344 buffers, 525.8 of 14327.5 um2)
  pass every scan flop on one chain                         62651 of 62651 scan flops
  PASS: scan shift, 20 chains

Flat timing ran in func at SS and FF only, on the parasitics that run 31's
timing part extracted, and the IR check on the final database with the
flow's extraction::

  func SS  clk arrival spread 198.4 ps over 62,551 flops; skew 119.6 ps on setup paths, 136.1 ps on hold paths
  func SS  setup across the slice boundary -326.9 ps (ingress into S3), all paths -435.6 ps (the scan hop)
  func SS  hold across the slice boundary -5.9 ps (S3's cfg_rdata into its stage), all paths -85.4 ps
  func FF  clk arrival spread 185.9 ps; skew 133.6 ps on setup paths, 103.6 ps on hold paths
  func FF  setup +199.6 ps across the boundary, +130.1 ps in all; hold -4.8 ps across it, -59.8 ps in all
  both     144 drivers without parasitics, as before
  power at TT 297.18 mW (views 113.69 mW, fixed 183.49 mW in 8 macros and blocks)
  FAIL IR drop on VDD at most 1.2%   2.563% (17.94 mV at u_tx_pack/wire188540 (581.3, 165.0))
  FAIL IR drop on VSS at most 1.2%   3.430% (24.01 mV at wire188962 (542.3, 150.7))

The per-level skew check on the flow's extraction fails on the spread of
the top's own 12,659 flops (198.4 ps) and on the worst hold paths (136.1
ps, the packer's skid into spare registers), and passes on the worst setup
paths (94.1 ps). Shift mode was timed flat on run 31's database afterwards
(``make flat-timing FLAT_MODES=shift``, on the same parasitics)::

  shift SS  setup +617.1 ps in all, +2,665.5 ps across the slice boundary
  shift SS  hold -85.4 ps in all (the packer's skid into spare registers), -5.9 ps across the boundary
  shift FF  setup +800.0 ps in all; hold -78.9 ps in all (u_mem_arb/mreq_data[411] to its port), -4.8 ps across
  shift     arrival spread 198.4 ps at SS and 185.9 ps at FF, as in func; 144 drivers without parasitics

Shift setup passes at its 10 ns period, and shift fails flat where func
does. The IR check's worst nodes are
again beside the egress buffer, VDD in the row above it and VSS west of
its western banks, with the standard cells at the default activity.

9. Mended top RTL and runs 45 and 46
=====================================

The four-state simulation now also sends one read from each slice after
reset and fails unless each is issued on ``mreq_`` within 13 cycles and
completes on ``tx_`` within 104. ``make core-reset-read`` reads ``CTRL``
(written with 0x1403) while a core reset alone lands at each of 37 ``clk``
edges around the acknowledge, at five ``pclk`` phases (0.02 to 0.77 ns), and
asserts that the master's answer registers hold from the acknowledge until
the request falls. On the RTL of commit bbf6642::

    pass read of slice 2                              issued after 12 cycles, completed after 68
    pass read of slice 3                              issued after 13 cycles, completed after 68
    PASS: fdp_top four-state, 12 targets met
    pass read returns CTRL or an error                all 190 reads, up to 5 wait states
    pass answer held while the APB side can take it   no change in 355 acknowledged accesses
    PASS: core reset under a CTRL read, 190 reads

On the RTL of commit f302247 both fail, as they should::

    FAIL read of slice 2  never issued, never completed, limits 13 and 104 cycles
    FAIL: fdp_top four-state, 2 targets missed
    FAIL answer held ... 125 changes
    FAIL: core reset under a CTRL read, 1 checks missed

On the old RTL the APB side took the reloaded error answer whole in every
trial, so only the assertion saw the hazard in this zero-delay simulation.

On run 45's slice (a0) and run 46's (a1), ``check-cells-fdp_slice`` passes
with SLVT at 12.2% at both revisions and hold buffers at 4.12% and 4.11%
of the cell area, ``skew-fdp_slice`` gives 44.2 ps over 12,473 flops (31.9
ps on setup paths, 26.8 ps on hold paths) at a0 and 44.6 ps (32.5 and
27.2 ps) at a1 with ``CHECK_REV=a1``, and the scan shift passes through the
four chains of both revisions' netlists, the a1 netlist held to a0's chain
list. Flat timing and the top's
checks were not run, since the top has no routed database on the mended
RTL.

10. Chain list of the top
=========================

The top's scan shift now gets a chain list too, made by
``build/scan/top_chains.txt`` from both levels' stitching: chain 4s+c of
the top is chain c of slice s, and chains 16 to 19 are the top's own. The
top has no routed database on the mended RTL, so the check was run on the
netlist of run 47's clock tree stage (``SCAN_DATABASE`` naming its
``cts.odb``), with the net ``gate_scan_enable`` renamed by hand as the
final stage renames it, and on run 45's slice netlist::

    pass chain 7 shifts scan_in to scan_out       3116 flops, arrives straight as listed
    pass chain 19 shifts scan_in to scan_out      100 flops, arrives straight as listed
    pass every scan flop on one chain             62655 of 62655 scan flops
    PASS: scan shift, 20 chains

With chain 7 listed one flop longer, it fails::

    FAIL chain 7 shifts scan_in to scan_out       3116 flops, arrives straight; 3117 flops, straight listed
    FAIL: scan shift, 1 targets missed

On run 48's a1 slice, ``check-cells-fdp_slice CHECK_REV=a1`` passes with
SLVT at 12.3% (8,493 of 68,856 cells) and hold buffers at 4.10% of the cell
area, ``skew-fdp_slice CHECK_REV=a1`` gives 44.6 ps over 12,473 flops (32.5
ps on setup paths, 27.2 ps on hold paths), and the scan shift passes
through the four chains of the sign-off command's a1 netlist, held to a0's
chain list.

11. Not checked
===============

The count of instances that the a1 ECO adds, resizes or moves is not
written. The four-state simulation covers the RTL only, in ``func``.
