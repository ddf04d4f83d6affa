====================
Whiting-FDP Runs
====================

Every run that decided something is listed below with its record. Slack is
worst setup slack at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty on an
ideal clock, after placement; hold is not measured before the clock tree.
Overflow is that of a global route of the placed design. Pictures are written
by ``flow/report.tcl`` and scaled to 800 pixels with ImageMagick's ``convert``.

===  ==================================  ===========  ==========  =========  ======  ========  =====  ======================
Run  Level and change                    Stage        WNS (ps)    TNS (ns)   Hold    Overflow  DRC    Area
===  ==================================  ===========  ==========  =========  ======  ========  =====  ======================
01   ``fdp_slice`` trial, 16 queues      synthesis    n/a         n/a        n/a     n/a       n/a    55,580 cells
02   ``fdp_slice`` trial, 16 queues      placement    -55         -19.4      n/a     none      n/a    62,404 cells, 55.5%
03   ``fdp_slice``, 8 queues             placement    +14.8       0          n/a     4,908     n/a    53,875 cells, 52.6%
04   ``fdp_top`` with four slices        global pl.   -598        -33.2      n/a     n/a       n/a    44,415 cells, 52.3%
05   ``fdp_slice``, routability          placement    +5.3        0          n/a     1         n/a    55,940 cells, 52.8%
===  ==================================  ===========  ==========  =========  ======  ========  =====  ======================

Records: ``01_slice_trial_synthesis.rst``, ``02_slice_trial_placement.rst``,
``03_slice_placement.rst``, ``04_top_global_placement.rst``,
``05_slice_routability.rst``.

The results of the project's own checks on these and later views (four-state
simulation, cell mix, scan shift, clock skew and flat timing) are recorded in
``own_checks.rst``.
