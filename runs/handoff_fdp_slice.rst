=============================================
Hand-off of fdp_slice a0 and a1 (runs 45, 48)
=============================================

``make -j3 handoff-a0-fdp_slice handoff-a1-fdp_slice THREADS=1`` wrote the
slice's views from the final databases of run 45 (a0) at commit 470bb90
and of run 48 (a1) at commit 0a03a31: GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF at
each corner, the SDC of each mode and the timing and pin reports, under
``build/handoff/REV/fdp_slice``. Each Liberty view took about 2 minutes and
each timing report about 3 minutes on one thread, beside a CI run. The
summary lines of the twelve timing reports are given below (ps).

========  =====  ======  ==========  ==========  ===============  ================
Revision  Mode   Corner  Setup       Hold        Pins over limit  Register spread
========  =====  ======  ==========  ==========  ===============  ================
a0        func   SS      11.1        21.3        0                44.2
a0        func   TT      131.3       14.9        0                33.5
a0        func   FF      186.5       7.8         0                27.8
a0        shift  SS      9011.1      21.3        0                44.2
a0        shift  TT      9131.3      14.9        0                33.5
a0        shift  FF      9186.5      7.8         0                27.8
a1        func   SS      16.5        14.9        0                44.6
a1        func   TT      131.3       9.5         0                33.9
a1        func   FF      185.7       2.0         0                28.2
a1        shift  SS      9016.5      14.9        0                44.6
a1        shift  TT      9131.3      9.5         0                33.9
a1        shift  FF      9185.7      2.0         0                28.2
========  =====  ======  ==========  ==========  ===============  ================

Each figure agrees with the sign-off command's on the same database. The
shift reports now time the SDC that they hand over, which holds
``scan_en`` at 1 on the 12,473 scan flops' SE pins and bounds the port by
10 ns. The earlier report, which lifted the constant after writing the SDC,
gave +2.2 ps of shift hold at FF against the command's +7.8 ps; both are
+7.8 ps now. The a1 reports carry a1's 10 ps hold uncertainty and 70 ps
transition limit. 36 drivers have no parasitics in every
report: ``test_mode`` and unconnected macro outputs.
