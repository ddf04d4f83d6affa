==================================
Run 34: Top with the APB slave west
==================================

Run 34 placed the top again from its scan stage with the APB slave's
registers fixed in the west strip beside the APB pins, which run 33 had on
the southern half of the west edge (commit c9af6b1's scripts). The slice
and its views are run 29's. The run stopped after global route on eight
threads.

The figures are compared with run 33's below, on each stage's parasitics.

==========================  ==============  ==============
Figure                      Run 33          Run 34
==========================  ==============  ==============
Setup after the tree        +3.3 ps         +4.4 ps
Hold after the tree         +8.6 ps         -10.5 ps
Setup at global route       -166.1 ps       -107.4 ps
Setup TNS at global route   -93.0 ns        -47.8 ns
Hold at global route        -47.2 ps        -1.5 ps
Hold TNS at global route    -11.6 ns        -6.2 ps
Overflow                    253             620
Wire length                 3,338,048 um    3,321,847 um
Cells at global route       100,313         100,741
==========================  ==============  ==============

The APB input that crossed S0 is gone, but 597 overflows on M5 lie over S1
(x 280 to 400 um) on three nets: the APB master's answer registers in the
north corridor (``u_apb/u_master.answer_error`` and ``answer_rdata``)
reach the slave, now in the west strip's southern half, through repair
buffers strung along the straight line between them, across S1, and the
router gave the crossing M5, which the slice blocks, rather than M7. Any
wire whose ends lie in different corridors can be buffered so. The APB pins
and the slave now stand level with the north corridor and the test pins
between them and the middle of the west edge, so that the slave, the
master and the slices' scan pins all lie in the north corridor's band
(``flow/fdp_top/plan.tcl``). The remaining 23 overflows are in the north
corridor beside and above the centre region.

The worst setup paths are again the unpacker's into its lane registers
(-107.4 ps from ``pending_valid``), and hold at global route nearly meets
(-1.5 ps), although the hold after the tree missed by 10.5 ps, on a few
paths that the stage's repair left. The run was not routed in detail, not
signed off, and the placement picture was not made.
