==========================================
Run 29: Both levels rebuilt, top routed
==========================================

Both levels were rebuilt from an empty ``build/`` at commit 7212fde, whose
flow scripts are those of commits a80c220 (the top's tree by branches, run
28) and daf3063 (the top's one-round detailed route, run 27). The slice ran
``make route`` on seven threads, the top ``make gds-fdp_top
SLICE_VIEWS_FROM=final`` on ten threads. The top was placed on the slice's
views from global placement while the slice was routed, as ``make place``
does, and every top stage from the scan chains on read the routed slice's
views. This is the first routed top with run 28's tree.

1 Slice
=======

The slice's route took 42 minutes, and its full sign-off run gave the same
figures as run 12: setup -62.5 ps at SS, hold -4.3 ps at FF, with slack,
clocks, electrical and record open and 24 checks passing::

    SIGNOFF OPEN fdp_slice-a0 (not signed off): 24 passed; open: slack, clocks, electrical, record

2 Top
=====

The stages of the top, as the flow reported them (setup at SS, hold at FF,
on the parasitics of each stage):

==========================  ==========  ==========  ==========  ===========
Figure                      Tree        Global rt.  Final       Run 27
==========================  ==========  ==========  ==========  ===========
Worst setup slack           +1.4 ps     -270.5 ps   -371.0 ps   -476.7 ps
Setup TNS                   0           -312.8 ns   -666.9 ns   -693.8 ns
Worst hold slack            +4.9 ps     -24.8 ps    -69.7 ps    -133.0 ps
Hold TNS                    0           -0.95 ns    -11.3 ns    n/a
Overflow                    n/a         1,212       n/a         1,238
Router markers              n/a         n/a         109,358     106,478
Stage time                  11 min      22 min      35 min      72 min
==========================  ==========  ==========  ==========  ===========

Run 27's final column holds the sign-off command's figures, the others the
flow's own reports. The tree's repair inserted 1,383 hold buffers against
the 5,324 of run 28's scratch run. The global route overflows on M3 (995)
and M7 (200), as in run 28, and the detailed route's single round ended
with 109,358 markers and no antenna violation.

The final top has 111,080 standard cells at 47.6% utilization, with 8.6%
SLVT cells and hold buffers at 3.52% of the standard-cell area
(``check-cells-fdp_top``, which passes).

3 Worst setup path
==================

The worst path is the completion bus of S0, the westmost slice, into the
centre's completion register::

    674.1   clock at g_slice[0].u_slice/clk
   1247.3   g_slice[0].u_slice/cpl_data[88]
   1656.8   g_cpl_side[0].u_merge/_453_/Y  (OR2x6, the merge at S1)
   2210.3   cpl_held_data[88]/D, after 16 BUFx3 repeaters in all
   1839.3   required, clock at 892.8 ps
   -371.0   slack

The slice's clock-to-output is 573 ps, and the corridor from S0 to the
centre takes 963 ps in BUFx3 stages of 51 to 87 ps each, against the 600
ps that the slice port budget leaves it. The repeaters were sized for the
M4 to M7 estimate at placement, and the route's detours around its markers
lengthen every stage.

4 Not done
==========

The top's sign-off run was started on this database in four parts with
``--only``, each in its own folder. By the end of the session placement,
structure and crossings had passed (with the crossings and unread inputs
now listed in the top's configuration), and the timing, DRC, LVS, power
and IR parts had not finished; the pending rows for those checks still
hold run 27's figures. ``skew-fdp_top`` on the flow's extraction of this
database gives a spread of 196.4 ps over the top's registers (690.5 ps in
run 27) and 880 ps on paths to and from S0's clock pin. Flat timing across the hierarchy was
not run on this database. The corridor's repeaters and the congestion in
the north corridor beside the centre were not changed.
