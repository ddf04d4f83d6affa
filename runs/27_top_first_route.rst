==========================================
Run 27: First detailed route of the top
==========================================

The top was taken from run 26's V3 clock tree (placement at density 0.62,
timing-driven, scripts of commit 762b9de) through global and detailed
route, fill and GDS by ``make gds-fdp_top SLICE_VIEWS_FROM=final``: the
global route on the scripts of commit b15d846 with 8 threads, the detailed
route with 12 and then 14.
The route went ahead with the overflow and timing below, because the first
full pass has to show every class of violation at the top, and both the
overflow and the worst paths come from the register clock tree, which run
28 rebuilds.

1 Global route
==============

V3's first global route (run 26) had started its congestion rounds again
twice, each time after the router gave up the double spacing of one clock
root net (GRT-0273). Commit b15d846 takes the rule off every net before
routing, as the slice's stage does, and the route then ended after its ten
rounds in 33 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             4638635       1613551           34.79%             4 /  0 / 14
    M3             5408114       1446888           26.75%             0 /  1 / 797
    M4             4577886       1749668           38.22%             2 /  0 / 12
    M5             4243710        860445           20.28%             0 /  1 / 202
    M6             3281897        985116           30.02%             2 /  0 / 11
    M7             2976530        360176           12.10%             0 /  1 / 202
    Total         25126772       7015844           27.92%             8 /  3 / 1238

Of the 1,238 overflows, 1,182 lie in six columns one gcell wide that run
the whole height of S0, S1 and S2 (x = 53, 108, 121, 211, 217 and 710 um),
one net each with one overflow in every gcell. Each joins a repair buffer
on the bottom row of the north corridor (y = 172.5 um) to one on the top
row of the south corridor (y = 54.5 um). ``net182993`` is a clock net of
the register tree across S2 (run 28, section 1); the other five are signal
nets across S0 and S1 between wire buffers that repair inserted
(``wire192538`` to ``wire192539``, for example). Why the router kept them
on gcells without capacity over the slices, rather than on free M7 tracks
beside them, was not traced. The rest are single gcells at the centre
region's west edge.

Repair ahead of the route inserted 2,903 slew buffers and 235 hold buffers
(112,777 cells). On global route parasitics::

    worst slack max -285.6
    tns max -306087.0
    worst slack min -66.7
    tns min -40158.5

The worst setup paths run from the configuration stage of S0 at the west
end to the APB master in the centre (``g_slice[0].u_cfg_stage.master_rdata``
to ``u_apb/u_master.answer_rdata``), launched by a clock 390 ps later than
the capture clock (run 28). The worst slew is 494.6 ps at a wire buffer's
input, with 1,606 nets over the limit before the repair.

2 Detailed route
================

The first detailed route, with the flow's 30 rounds, ended its first round
after 62 minutes with 106,478 markers, most of them end-of-line keep-outs,
spacing and shorts on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   3221      0   2191      0   1890      0    605      0    107      0    135
    Metal Spacing      357   2157      0   5539      0   2035      0   2189      0   5346      0    160
    Short                0   9919    615   4523    301   4674    393   1983    215   2192     45     93
    eolKeepOut           0  14463      0   7027      0  11237      0   2856      0   1540      0    444

The second round had reached 40% with 80,619 markers after 33 minutes, at
37 GB. At that rate the route would not have ended in the session, and no
database is written before it ends, so it was stopped. The top's route
stage (``flow/fdp_top/route.tcl``, commit of this record) now ends after the
first round, so that the first full pass reaches a database, a GDS and a
sign-off run with the markers counted; the slice keeps its 30 rounds.

With one round, the route (commit daf3063, 14 threads) ended in 72 minutes
with the same 106,478 markers (peak 37.7 GB) and no antenna violation. The
router's report lists 56,466 marker boxes, and they sit where the link's
flits enter and the centre's units meet the corridors:

=======================  =========  ==========  =========
x (um)                   North      Over slice  South
                         corridor   row         corridor
=======================  =========  ==========  =========
0 to 400 (S0, S1)        5,837      2,068       4,400
400 to 500               9,120      169         1,865
500 to 600               12,938     3,876       3,112
600 to 700               1,956      3,661       861
700 to 1,142 (S2, S3)    3,767      26          2,810
=======================  =========  ==========  =========

The north corridor beside the centre holds 22,058 of them (39%), and the
centre region (x = 480 to 680 um) between the corridors most of the rest
of the middle row. 951 boxes name a slice's obstruction, where top wires
meet a slice's edge.
