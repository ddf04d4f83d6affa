=====================================================
Run 22: Top clock tree on the routed slice's views
=====================================================

The top of runs 20 and 21 (placement and chains of commit 185b4a6) was taken
through ``make cts-fdp_top THREADS=6`` with the stage scripts of commit
415d6f8 and the slice's views written from its final database of run 11. The stage read the slice's
clock latency from the slow view and balanced the top's registers to it::

  Slice latency 385.0 ps from its view
  [INFO CTS-0036]  inserted 58 delay buffers
  [INFO RSZ-0032] Inserted 3598 hold buffers.

The stage took 30 minutes. The following table gives its report before and
after timing repair, at SS for setup and FF for hold, on placement
parasitics.

=================================  ============  ============
Figure                             Before        After
=================================  ============  ============
Worst setup slack                  -483.9 ps     -60.2 ps
Setup TNS                          n/a           -4.62 ns
Worst hold slack                   -149.8 ps     +7.7 ps
=================================  ============  ============

The latency report still spreads from 346.7 ps (a packer register) to
887.1 ps at the clock pin of an egress buffer macro, so the macros' clock pins
are hung far down the tree. The slew report lists 4,286 violators, and its
worst pins (``u_tx_pack/_22139_/B`` and its neighbours) read 11,029 ps,
which points to a net that repair left unbuffered. Neither was studied
further, and the stage's database was not carried on to global route, since
the placement itself does not route (run 20).
