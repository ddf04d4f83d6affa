==================================================
Run 12: Slice routed again with the run 11 fixes
==================================================

The slice was rebuilt from synthesis with ``make route THREADS=8`` and taken
through the full sign-off run (``signoff run signoff/fdp_slice.toml``). The
RTL is that of commit aeab72a, and the stage scripts are those of commit
b40fb01: the clock tree stage was run at 508c6fe and the stages from global
route on at b40fb01, with no change to the earlier stages' scripts in
between. The sign-off run was made at commit 6f03d3c, on the testbench of
commit ce93c0b.

1 Changes since run 11
======================

=========  ===================================================================
Commit     Change
=========  ===================================================================
aeab72a    The completion buffer's data index keeps its binary encoding
           (``fsm_encoding = "none"``), and its data entries are gated per
           64-bit lane.
dc75f58    M5 straps every 1.08 um over the register-file macros.
e28d19a    Leaf clock buffers more than 10 um from their registers are moved
           to them, setup repair after the tree aims 30 ps above zero, and
           global route repairs slew with a 20% margin and hold with 20 ps.
ac768db    Every tie load gets its own tie cell (106 in the slice).
508c6fe    Each SRAM is clocked from its own buffer beside its pins.
b40fb01    The HB delay cells serve hold repair alone.
=========  ===================================================================

2 Clock tree
============

The first clock tree stage of this run hung each SRAM's clock pins on the
leaf net nearest them, as before. The credit table's pins were then reached
across the macro's halo, and hold at its write enable could not be
repaired::

     14   92.2   17.3   32.4  279.2 ^ clkbuf_leaf_25_clk_regs/Y (BUFx12_ASAP7_75t_L)
               215.1   94.9  374.1 ^ u_check/u_credit/u_macro/wclk (fakeregfile_64x64)
                             -40.4   slack (VIOLATED)
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

``flow/sram_clocks.tcl`` now gives each macro a buffer of the leaf's master
outside its halo, driven from the net ahead of the leaf, and the clock
balance counts SRAM clock pins as leaves, so that it no longer delays a
branch that holds only a macro. The stage then ended at -3.4 ps of setup and
+6.2 ps of hold (from -4.1 and -40.4 ps) with 725 hold buffers.

3 Global route
==============

The first global route ended at -102.6 ps (TNS -2.18 ns). Its worst path
ran from the response queue's reset register through the reset fan-out to a
counter's clock-gate enable, and ended in four HB1xp67 cells and two BUFx2
that ``repair_design`` had inserted as wire buffers (``wire33027`` and on).
The same stage had freed the HB cells for hold repair and left them free for
design repair. They are now freed around hold repair alone, at both levels.
Global route then ended with no overflow at -45.5 ps (TNS -1.60 ns) and
-4.1 ps of hold on its own parasitics.

Hold repair with the 20 ps margin found 9,209 endpoints under it and grew
the cell area by 6.0%. The hold buffers now take 10.95% of the standard-cell
area, against 3.42% in run 11 and the limit of 8%.

4 Detailed route and sign-off
=============================

The detailed router ended with no violation after eight passes (27,840,
5,445, 4,519, 192, 12, 1, 1, 0) in 86 minutes on eight threads, with a peak of
24.2 GB. The sign-off run took 43 minutes. The table compares it with run
11.

=================================  =================  =================
Figure                             Run 11             Run 12
=================================  =================  =================
Standard cells                     66,884             76,463
Utilization, routed                58.2%              62.8%
SLVT                               12.1%              11.0%
Hold buffers (own check)           3.42%              10.95%
Setup at SS                        -89.7 ps           -62.5 ps
Setup TNS at SS                    -1.275 ns          -1.332 ns
Failing setup endpoints            28                 61
Hold at FF                         -10.5 ps           -4.3 ps
Hold at TT                         -3.4 ps            +11.4 ps
Clock slew at TT                   117.6 ps           37.9 ps
Data slew at SS, pins over 90 ps   329                97
Port skew at SS                    passed             80.0 ps
Clock skew (own check)             104.4 ps           132.6 ps
Static IR drop, VDD and VSS        1.26%, 1.31%       0.62%, 0.66%
RTL comparison                     failed             passed
Power at TT, workload              n/a                42.9 mW
DRC, LVS                           clean              clean
=================================  =================  =================

The RTL comparison now passes. Its earlier failure came from Yosys
recoding the completion buffer's data index as a one-hot state machine, and
not from the pointers as first recorded. Nine of its 39,469 compare points
rest on 20,000 random cycles. Bench, coverage (98.9% of lines, 98.8% of
branches), mutants (28 of 30 and 18 of 20), equivalence, crossings, the
gate-level runs, DRC, LVS, routing, the grid, IR drop and power pass.

Setup fails on two groups of paths at SS. The first starts at
``reset_rspq_n``, fans out through eleven buffers to the 256 counters'
clock gates, and ends in six BUFx2 wire buffers on the single-fanout net
from the enable logic to ``g_source[247].u_released_gate``. The reset
register is clocked at 486 ps and the gate at 304 ps. The second starts at
the completion buffer's entry select and fans out to the 512 bits of
``cpl_data``, whose registers sit behind their gate 89 ps before the
select. Hold misses 4.3 ps at FF on five response data paths into the data
macros. The slew misses are led by the stage-2 gate's scan enable (157.1 ps)
and a clock leaf buffer's input (125.9 ps), which the move of leaf buffers
to their registers left at the end of a long wire. The port skew misses at
ingress entry 0's data registers, clocked 80 ps before the mean.

``fdp_slice_final.png`` is the routed slice of this run.

5 Not done
==========

The hold margin of 20 ps at global route bought the hold figures above at
the price of the hold-buffer limit, and the next run goes back towards
10 ps. The setup paths need the reset fan-out to the counter gates shortened
and the completion buffer's select duplicated or its data registers clocked
later, and the moved leaf buffers need their input wires repaired. None of
this was tried in this run. The views written from this run are the ones
that the top's clock tree of the same day read.
