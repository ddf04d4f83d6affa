===============================================
Run 10: Slice early sign-off after global route
===============================================

The full sign-off run of the slice (``signoff run signoff/fdp_slice.toml``)
was not made, because the slice has no routed database or GDS yet (run 09).
The early run was made on the database after the scan chains, the clock tree
and global routing::

  signoff run signoff/fdp_slice.toml --early build/fdp_slice/a0/global_route.odb

It passed every check that it makes, in both modes and at every corner::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    2 of 2 items passed, 24 s
          note: only taps were judged, by the rows and by the 63867 of 63867 cells that lie on one
  PASS  exceptions   3 of 3 items passed, 135 s
  PASS  constrained  19 of 19 items passed, 136 s
  PASS  sdc          22 of 22 items passed, 138 s
  figures: timed_endpoints=54856 exceptions=4 excepted_endpoints=0
  SIGNOFF PARTIAL fdp_slice-a0 (not signed off): 5 passed

With the chains stitched, the scan ports now drive and read flops, so the
constraints on ``scan_in`` and ``scan_out`` are judged as well. The slice
configuration lists ``test_mode`` as an unread input, since the slice has no
synchroniser or reset bypass. Nothing was added to ``signoff/pending``, which
holds rows only for checks that a whole run has failed.

The following were not run: bench, coverage and mutants on this revision
(they passed at the landing checks of the same RTL), gate simulation,
equivalence, structure, crossings, slack, clocks, electrical, routing, power,
IR drop, DRC and LVS.
