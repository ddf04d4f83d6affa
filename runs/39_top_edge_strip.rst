==========================================
Run 39: Top edge columns, density and M2
==========================================

Run 39 took the top from global placement to global route several times,
on run 15's slice views, to remove the overflow that run 38 left beside
the west edge of the centre region. Each variant changed one setting that a
reading of the previous route called for, and variants that need the same
placement share it. 39a and 39b were placed with the edge columns inside the
centre region (1.5 to 16.5 um from the edge), at the densities 0.50 and
0.55. 39c and 39d routed those placements again with M2 at its full capacity
over the 12 um of each corridor next to the centre region, and 39e and 39f
added 30 rounds of the router in place of ten.

The overflow of each route is given below.

=======  =======  ==========  ======  ====  ====  ====  ====  =====================================
Run      Density  M2 strip    Rounds  M2    M4    M6    M7    Where
=======  =======  ==========  ======  ====  ====  ====  ====  =====================================
38       0.50     no          10      8     38    15    0     x 467 to 479 um, north corridor
39a      0.50     no          10      48    56    51    0     132 at x 470 to 480 um
39b      0.55     no          10      4     8     4     1     10 at x 478 um, 5 north of the banks
39c      0.50     yes         10      1     1     0     0     2 north of the western banks
39d      0.55     yes         10      0     1     0     0     1 at (553.5, 223.4) um
39e      0.50     yes         30      0     0     0     0     none
=======  =======  ==========  ======  ====  ====  ====  ====  =====================================

The inner edge columns brought the unpacker's cells in the corridor over
S1 (x 440 to 472 um) from 890 to 548, but at 0.50 the route still
overflowed at the core strap pair beside the edge, now on all three
horizontal layers (39a). The lower density appears to leave the placer
room to spread the unpacker west along its ingress wires, since the
placement at 0.55 overflowed only 17 times (39b). Both overflowed in one column of
gcells at x 477.7 um, where every wire of the west corridors passes, the
strap pair's via stacks take tracks on every layer up to M6, and M2 is held
to 40% for the repeaters' pin access. With M2 at its full capacity over the
12 um next to each edge, the column cleared at both densities (39c, 39d).

The clock tree stage of 39a ended at +2.0 ps of setup and -5.2 ps of hold,
and that of 39b at +6.0 ps and +7.7 ps. Global placement took 1,347 s and
the clock tree 966 to 1,003 s on four to six threads, with other runs
beside them, and each global route of ten rounds 16 to 24 minutes.

Run 39e routed 39c's placement again with 30 rounds of the router, since
ten had left two gcells one track over. It ended with no overflow after
59.7 minutes::

  M4             4577886       2370332           51.78%             0 /  0 /  0
  M6             3280831        789474           24.06%             0 /  0 /  0
  Total         23011050       5460255           23.73%             0 /  0 /  0

The same settings on 39d's placement at 0.55 (39f) were still in their
eleventh round after 40 minutes and were stopped. The repair of slew, setup and hold on
39e's global routes, which the stage runs once the route is free of
overflow, was still in its slew repair over 110,639 nets after 10 minutes
when this record was written, so the run has no timing on global routes
and no database of its stage.

