=================================================
Run 11: Slice from synthesis to GDS, first pass
=================================================

The slice was rebuilt from synthesis at commit 3817802 with ``make route
THREADS=8`` (the fill step of ``flow/final.tcl`` then took the fillers of all
three threshold flavours, since the placer refused to fill RVT and SLVT rows
with LVT fillers, ``DPL-0050``). This is the first slice that reached a GDS
and the first full sign-off run of any level.

1 RTL changes
=============

Run 09 had shown that the release path of the per-source counters could not
close: the release index selected one of 256 counters, added one and
broadcast the sum to every counter, through the congested north-east corner
(-340 ps on global-route parasitics, 1,535 failing counter endpoints). Each
counter now counts in place under its own clock gate, so a release or pool
charge only decodes its index. The ingress entries' clock gates no longer
open on ``ing_valid`` and ``ing_write``: the entry at the write pointer loads
whenever nothing in it is still read (-47 ps after the clock tree in run 08).
The table index of a configuration access is computed when the access is
registered, and ``cfg_ready`` has a register of its own. The bench passed
with unchanged figures.

The following table compares the two syntheses.

====================  ================  ================
Unit                  Run 07 (cells)    Run 11 (cells)
====================  ================  ================
``u_check``           15,477            18,770
``u_in``              6,782             6,787
``u_mrq``             7,464             7,666
``u_rspq``            15,846            16,850
slice                 46,389            50,868
====================  ================  ================

2 Placement, clock tree and global route
========================================

On placement parasitics with an ideal clock, the worst setup slack is
+30.5 ps (run 07: +5.3 ps), now on the counter read for the check. The clock
tree stage ended at -52.8 ps (TNS -0.38 ns) and +4.7 ps of hold. The worst
paths run from the ingress queue head into the stage-2 registers, which sit
behind a clock gate and are clocked 117 to 141 ps before the queue head.

Global route left no overflow (run 09: 37) and 645 mm of wire (824 mm).

====================================  ===========  ===========
Figure at global route                Run 09       Run 11
====================================  ===========  ===========
Overflow                              37           0
Worst setup slack at SS               -416.1 ps    -91.0 ps
Setup TNS at SS                       -567.8 ns    -1.81 ns
Worst hold slack at FF                -37.6 ps     -9.7 ps
====================================  ===========  ===========

3 Detailed route and final database
===================================

With the SRAM pins on the M4 tracks the detailed router met no unreachable
pin. It took 95 minutes on eight threads and nine rounds (27,802, 5,547,
4,204, 280, 71, 15, 7, 7, 0 markers) and left 528 mm of wire with no marker.
``flow/final.tcl`` reports on its own extraction::

  worst slack max -89.7
  tns max -1514.9
  worst slack min -8.8
  tns min -33.1
  standard cells                    66884
  SLVT                               12.1 %
  utilization                        58.2 %

The worst setup path is the one of the clock tree stage: 918 ps of logic
from ``u_in/head_entry[0]`` through the counter read into
``u_check/s2_pool_held[4]``, launched at 435.9 ps and captured at 318.8 ps.
``fdp_slice_final.png`` showed the routed slice of this run, and shows run 12's since.

4 Sign-off
==========

The full run ``signoff run signoff/fdp_slice.toml -j 4`` on this database took
77 minutes. It passed 21 checks, among them equivalence with the synthesized
netlist, LVS, DRC, routing, the power grid, clock-domain crossings, the
constraints in both modes, the bench, coverage and mutants, and failed seven::

  SIGNOFF FAIL fdp_slice-a0 (not signed off): 21 passed; failed: gatesim, rtl,
    ir, slack, clocks, electrical, record

The misses are listed below, and each stands as a row in
``signoff/pending``.

============  =================================================================
Check         Miss
============  =================================================================
slack         Setup -89.7 ps at SS, 28 endpoints, TNS -1.275 ns (the path of
              section 3). Hold -10.5 ps at FF on 10 scan paths between the
              completion buffer's data entries, -3.4 ps at TT on one.
electrical    329 pins over 90 ps at SS, worst 190.8 ps where a hold buffer on
              ``u_check/s2_index[7]`` drives a long wire; 37 at TT, 34 at FF.
clocks        Clock slew 117.6 ps at TT (limit 60 ps) on 21 stage-2 registers,
              whose gated leaf net spans 86 um.
ir            1.26% on VDD and 1.31% on VSS at the credit-table macro, against
              the slice's share of 0.8%.
rtl           1,537 registers of the completion buffer differ from the RTL. Its
              five-entry pointers hold 5 to 7 only in unreachable states, in
              which the RTL reads past the entry arrays. Equivalence with the
              synthesized netlist passes, and so do the gate-level runs from
              seeds 1 and 2.
gatesim       Every run from start states ``seed3`` and ``ones`` fails once at
              cycle 1: an ``mreq_`` offer made before the power-on reset has
              reached the synchronisers is withdrawn at R+2.
record        No figures are recorded yet.
============  =================================================================

The ``gatesim`` miss lay in the testbench, which judged the handshake from
the first edge, before the power-on reset had reached the synchronisers. The
testbench now takes power-on as a core reset, as the interface specification
states (Whiting-FDP Interface, section 12.1), and ``signoff run
signoff/fdp_slice.toml --only gatesim`` on the same netlists then passed 24 of
24 items, every run from every start state. Its rows were taken out of
``signoff/pending``.

The run's figures: 50,868 synthesized cells, die 25,401 um2, cell area
10,084 um2, 528 mm of wire, 42.0 mW in the workload at the typical corner.

5 Clock balance and a second pass
=================================

Every setup miss of section 4 comes from the registers behind clock gates
arriving early. ``flow/clock_balance.tcl`` now follows the tree builder in
``flow/cts.tcl``: it puts one clock buffer a round in front of every branch
whose registers all arrive more than 30 ps ahead of the 95th percentile of the
register arrivals, as high in the tree as it can. On this slice it added 399
buffers in five rounds. The same netlist and placement were carried through
the tree and global route in a second build folder (``make route REV=a0x``):

====================================  ===========  ===========
Figure                                Run 11       With balance
====================================  ===========  ===========
Setup after the tree (WNS, TNS)       -52.8 ps,    -7.5 ps,
                                      -0.38 ns     -0.011 ns
Hold after the tree                   +4.7 ps      -7.2 ps
Setup at global route (WNS, TNS)      -91.0 ps,    -58.4 ps,
                                      -1.81 ns     -0.49 ns
Hold at global route                  -9.7 ps      +0.6 ps
Slew misses at global route           223          205
Overflow                              0            0
====================================  ===========  ===========

Its detailed route was stopped at 20% of the first round by the kernel's
out-of-memory killer (15.9 GB resident) while other runs shared the machine.
A second start with six threads could not have finished in the time left and
was stopped, so the balanced tree has no routed database or sign-off run
yet.

A repair stage on the routed database was tried on a copy of this run's
``route.odb``: resizing and buffering on extracted parasitics took the
estimated setup slack from -89.7 to -16.8 ps and hold to +10 ps with 1,273
cells added, sized or moved. The incremental global and detailed route after
it then reported 987,324 markers in its first round and was stopped. No
global-route message appeared between the repair and the detailed route, so
the incremental global route probably had no guides to start from; this was
not confirmed, and the stage was not committed.

Not run: the own skew check on the extracted parasitics, flat timing with the
top, and the views from the balanced tree.
