==========================================
Run 27: First detailed route of the top
==========================================

The top was taken from run 26's V3 clock tree (placement at density 0.62,
timing-driven, scripts of commit 762b9de) through global and detailed
route, fill and GDS by ``make gds-fdp_top SLICE_VIEWS_FROM=final``, on the
scripts of commit b15d846: 12 threads for detailed routing, 8 before it.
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
