=============================================
Run 14: Slice clock tree rebuilt and closed
=============================================

The slice was taken from the scan chains of run 12 (``chains.odb``, unchanged)
through a new clock tree stage, global route, detailed route, fill and GDS
with ``make gds-fdp_slice THREADS=6`` at commit c776f23. The netlist, the
placement and the chains are those of run 12, and the RTL did not change.
Run 14b, a global route with a larger slew margin, is described in section 7.

1 Causes in run 12
==================

The tree builder treated the 569 clock gates as sinks with insertion delay
and built them a tree of their own, apart from the tree of the free
registers, which it then delayed by ten BUFx12 to match the gates'
subtrees::

  [INFO CTS-0011]  Clock net "clk" for macros has 569 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 1436 sinks.
  [INFO CTS-0101]  Average sink wire length 186.30 um

Each large gate then drove a tree of its own across up to 273 um. The worst
setup path of run 12 shows the result. The reset register sits behind the
delay chain at 486 ps and the counter gate that it enables on the gate tree
at 304 ps, and the two paths share only the clock pin and the first buffer,
so the 5% derates act on about 400 ps of clock on each side::

     1    1.7248    0.0125    0.0339    0.0517 ^ delaybuf_79_clk/Y (BUFx12_ASAP7_75t_L)
     ...
     1    1.7697    0.0111    0.0255    0.2850 ^ delaybuf_88_clk/Y (BUFx12_ASAP7_75t_L)
                    0.0216    0.0006    0.4863 ^ reset_rspq_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     ...
                    0.0181    0.0008    1.3041 ^ u_check/u_counters/g_source[247].u_released_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                                       -0.0625   slack (VIOLATED)

The same split cost hold. Hold repair at global route, with its margin of
20 ps on top of that pessimism, found 9,209 endpoints under the margin, and
the hold buffers grew to 10.95% of the cell area. The port skew miss and
most of the spread of the own skew check came from two registers,
``u_in/g_entry[0].data_q[228]`` and ``g_entry[1].data_q[228]``, which the
tree builder hung on a branch net of their gate's tree beside the leaf
buffers. They arrived at 325.2 and 345.5 ps at SS, and the next register at
375.6 ps, so without them the spread was 82 ps.

Of the 97 slew misses at SS, 36 were clock leaf inputs of the large gates'
trees and 12 were scan enable pins. The stage-2 gate had been placed at its
registers, 36 um from the buffer of the scan enable net that it shared with
another group of flops. The other 49 were data pins on global-route detours
that repair on placement parasitics does not see, such as
``u_in/g_entry[0].addr_q[27]`` at 115.3 ps.

2 Changes
=========

The changes are listed below.

==============================  =============================================================
Script                          Change
==============================  =============================================================
``flow/cts.tcl``                Every clock gate is split into copies (ICGx4) of at most 16
                                registers within 20 um, each placed at the centre of its
                                registers: 569 gates become 1,269. The registers are taken
                                off their gates while the tree is built without insertion
                                delays, so each gate is a leaf sink of the one register tree.
                                The gates' SE pins get a scan enable net of their own. The
                                move of leaf buffers to their registers is dropped, since no
                                gate drives a tree any longer. Hold is repaired to 17 ps.
``flow/clock_balance.tcl``      Registers that hang on a net beside branches share one
                                balance buffer a net.
``flow/global_route.tcl``       Hold is repaired to 12 ps instead of 20 ps. After the global
                                route, slew, setup (25 ps margin) and hold are repaired again
                                on global-route parasitics, with an incremental reroute.
``flow/final.tcl``              A net that shares its name with an instance is renamed
                                (section 4).
==============================  =============================================================

The hold margins follow from the Whiting-FDP Specification, section 8.10.

3 Clock tree and global route
=============================

The tree builder now reports one tree, and the balance step converges in
three rounds::

  569 clock gates split into 1269 at their registers
  Clock balance round 1: 12480 registers from 247.4 to 325.9 ps, target 311.5 ps
  Clock balance round 3: 12480 registers from 274.2 to 311.6 ps, target 304.9 ps
  Clock balance round 3: 2 branches delayed, 230 buffers in all

The first build of the stage lost 25 registers, because two gate copies
shared their place with another sink and the tree builder, which keys its
sinks by place, left their nets unconnected. The copies are now legalized
before the tree is built. A second build balanced nothing, since the
balance buffers for registers beside branches were given the pins of a Tcl
list in one string (``RSZ-3015``, no loads specified). At global route,
the enables of the split data gates of the completion buffer first missed
setup by 36.2 ps on global-route parasitics, which the repair on the
global routes now closes. The figures of the two stages are compared below.

==========================================  ==================  ==================
Figure                                       Run 12              Run 14
==========================================  ==================  ==================
Register clock arrivals at the tree, SS     363 to 516 ps       274 to 312 ps
Clock gates                                 569                 1,269
Setup after the tree                        -3.4 ps             +31.7 ps
Hold after the tree                         +6.2 ps             +15.9 ps
Hold endpoints under the margin, tree       3,851 (10 ps)       5,538 (17 ps)
Hold endpoints under the margin, route      9,209 (20 ps)       7 (12 ps)
Setup at global route                       -45.5 ps            +25.0 ps
Hold at global route                        -4.1 ps             +12.0 ps
Slew misses at global route                 82                  0
Overflow                                    0                   0
Hold buffers at global route                not counted         4.17%
==========================================  ==================  ==================

4 Detailed route
================

The detailed router ended with no violation after eight rounds (26,347,
5,156, 3,917, 246, then 1, 1, 1, 0) in 54 minutes on six threads, with a
peak of 22.8 GB. ``flow/final.tcl`` reports on its own extraction::

  worst slack max 12.1
  worst slack min 5.3
  standard cells                    66953
  utilization                        58.0 %

Yosys refused the first netlist of the run, in which the gates' scan enable
buffer and its net were both named ``gate_scan_enable``::

  ERROR: Cannot add cell `\gate_scan_enable' because a signal with the same
  name was already created

The sign-off run that read it was stopped after its first checks. The final
stage now renames such a net (commit 1740f6d), and only the final database,
its netlist and the GDS were made again.

5 Sign-off
==========

``signoff run signoff/fdp_slice.toml --out build/signoff/fdp_slice-a0 -j 6``
took 36 minutes. Its first full run was made with ``--record`` and read the
pending list of run 12, so it failed slack, clocks and record only on rows
under which nothing failed any more::

  SIGNOFF FAIL fdp_slice-a0 (not signed off): 24 passed; failed: slack, clocks, record; open: electrical

The recorded figures were not kept, since the run is still open on slew.
The rows that passed were removed from ``signoff/pending``, and the run was
repeated on the same database with that list (35 minutes)::

  SIGNOFF OPEN fdp_slice-a0 (not signed off): 26 passed; open: electrical, record

The one miss is data slew on 47 pins at SS, 44 of them in the per-source
counters::

  fail slew/func/SS: 47 pins over; worst u_check/u_counters/_18118_/A2 0.09837 ns (at most 0.09)

The flow's own extraction in ``flow/final.tcl`` lists the same 47 pins. On
the global routes that the last design repair saw, with a margin of 10%,
none of them was over the limit, so the detailed routes through the
counters' corner lengthened their nets.

The sign-off figures and the project's own checks are compared below.

===========================================  ==================  ==================
Figure                                       Run 12              Run 14
===========================================  ==================  ==================
Setup at SS (func)                           -62.5 ps, 61 ends   +12.1 ps
Setup at TT, FF                              +110.5, +167.5 ps   +131.8, +183.4 ps
Hold at FF                                   -4.3 ps             +7.4 ps
Hold at TT, SS                               +11.4, +19.3 ps     +14.7, +22.4 ps
Insertion delay at SS (mean register)        405.2 ps            258.8 ps
Port skew at SS                              80.0 ps             23.4 ps
Clock slew at TT                             37.9 ps             37.4 ps
Data slew at SS, pins over 90 ps             97 (157.1 ps)       47 (98.4 ps)
Data slew at TT and FF, pins over 90 ps      33, 31              10, 14
Standard cells                               76,463              66,953
Utilization, routed                          62.8%               58.3%
SLVT (own check)                             11.0%               12.3%
Hold buffers (own check)                     10.95%              4.17%
Register clock spread at SS (own check)      132.6 ps            43.4 ps
Skew on the worst setup, hold paths          102.8 ps, n/a       32.6 ps, 26.9 ps
Static IR drop, VDD and VSS (sign-off)       0.62%, 0.66%        0.65% (worst rail)
Static IR drop, VDD and VSS (own check)      0.697%, 0.667%      0.697%, 0.665%
Power at TT, workload                        42.9 mW             44.1 mW
Clock power at TT, workload                  6.3 mW              7.7 mW
Wire                                         548 mm              532 mm
DRC, LVS, routing                            clean               clean
===========================================  ==================  ==================

The bench, coverage, mutants (28 of 30 and 18 of 20, as before), equivalence,
the RTL comparison (9 of 39,469 points on random cycles, as before),
crossings, structure, the gate-level runs, placement, the grid, IR drop,
power and the macros pass. ``make scan-shift SCAN_TOP=fdp_slice
SCAN_CHAINS=4`` on the sign-off netlist passes all four chains (12,473 scan
flops), and ``make views SLICE_VIEWS_FROM=final THREADS=6`` wrote the
slice's LEF and its three timing views from this database. The clock power
rose by 1.4 mW, since 1,269 gates and their short leaf nets replace 569 gates
and their trees.

6 Cells added after synthesis
=============================

Synthesis gave 50,285 cells, of which 46,962 stay in both routed slices (the
placement stage removes the others). The cells added after synthesis are
counted below by the names that each stage gives them, on the final
netlists.

==============================================  ==========  ==========
Cells                                           Run 12      Run 14
==============================================  ==========  ==========
Clock tree buffers, balance and SRAM buffers    3,340       774
Clock gate copies                               0           700
Hold repair (``hold*``)                         12,050      4,111
Repeaters (``place*``, ``wire*``, ports, ...)   13,965      14,273
Other repair (``rebuffer*``)                    44          31
Tie cells                                       102         102
Standard cells in all                           76,463      66,953
==============================================  ==========  ==========

The clock tree takes 1,474 cells instead of 3,340, because no gate drives a
tree of its own any longer. The repeaters include the
1,139 buffers of design repair before the global route and 32 after it.

7 Run 14b: larger slew margin, not routed
=========================================

A copy of run 14's tree was taken through the global route stage with a
slew margin of 25% instead of 10% in the repair on the global routes. It
added 1,398 buffers on 712 nets there, against 32 on 17 in run 14, and ended
with setup +25.7 ps, hold +11.9 ps and 4.12% of hold buffers on global-route
parasitics. Its detailed route was not started: the top-level runs beside
it held about 27 GB, and the available memory stayed under the 28 GB that
the route needs, until the time left was needed for run 14's sign-off. The
change was therefore not kept in ``flow/global_route.tcl``.

8 Open
======

Data slew on the 47 pins of section 5 is the slice's only open item, with
the record of its figures, which follows once the run passes. Routing run 14b
to the end, and its sign-off, is the next step. The top has not been rebuilt
on the new views, so flat timing across the hierarchy was not run on this
slice.
