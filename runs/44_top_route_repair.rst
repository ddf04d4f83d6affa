=======================================
Run 44: Top repair on its global routes
=======================================

Run 44 took the top from global placement to the end of its global route
stage on the final views of run 42's slice, with
``make global_route-fdp_top THREADS=6 SLICE_VIEWS_FROM=final`` on the
scripts of commit 9e5a221. Placement and the clock tree are those of run
39a and the global route that of run 39e. The change is in the repair that
follows the route.

1 Cause
=======

In run 39e the repair on the global routes ran inside the router's
incremental mode, so every net that repair changed was routed again before
its parasitics were read. Its first slew pass over the 110,639 nets had not
ended after 20 minutes and wrote no progress. The stage now repairs outside
that mode, as the flow's own stage does: slew and capacitance on the global
routes, then the detailed placement and the route of the changed nets, then
setup and hold on the new routes, and the same again.

2 Figures
=========

The clock tree stage gave the figures of run 39a (setup +2.0 ps, hold
-5.2 ps), and the global route those of run 39e, in 28.7 minutes here
against 59.7 on the earlier machine::

  Total         23011050       5460255           23.73%             0 /  0 /  0

The slew pass listed its progress every 1,000 nets and ended::

  [INFO RSZ-0034] Found 2828 slew violations.
  [INFO RSZ-0039] Resized 189 instances.
  [INFO RSZ-0038] Inserted 4217 buffers in 2680 nets.

Setup on the new routes then started at -160.4 ps with 1,488 failing
endpoints, all in the unpacker's ingress queue. The repair resized 563
cells (425 to a faster threshold voltage), inserted 151 buffers, swapped
pins on 40 and cloned 6, and left 3 endpoints (RSZ-0062). Hold took 127
buffers. The stage took 9,755 s in all, most of it in the two repairs,
which run on one thread.

The table compares the figures on global route parasitics with the last
top that reached this stage with timing (run 36).

==========================================  ==============  ==============
Figure                                      Run 36          Run 44
==========================================  ==============  ==============
Overflow                                    92              0
Worst setup slack at SS                     -142.5 ps       -0.9 ps
Setup endpoints failing                     n/a             1
Worst hold slack at FF                      -23.0 ps        +10.0 ps
Data pins over 90 ps at SS                  n/a             1,610
==========================================  ==============  ==============

The one setup miss is in the unpacker's ingress queue, from
``u_rx_unpack/beat_valid`` to ``g_data[0].lane_data[300]``.

3 What is open
==============

Of the 1,610 pins over 90 ps, 150 are in the unpacker and 83 in the
packer, and the worst are the unpacker queue's data inputs (up to 352.1 ps)
and the inputs of the clock root's delay cells and slice clock buffers (up
to 284.5 ps). The nets that the setup repair changed were routed again
after the slew pass and were not repaired a second time. A slew pass on
those routes, or the routed ECO stage that the slice already uses, is the
next step. The detailed route of this database was not started in this
session, because its memory (30 GB or more) did not fit beside the slice's
a1 sign-off, and it could not end in the time left.
