===============================================
Hand-off of fdp_slice a0 from run 15b
===============================================

``make handoff-a0-fdp_slice`` wrote the slice's a0 views from run 15b's final
database: GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF at each
corner, the SDC of each mode and the timing and pin reports, under
``build/handoff/a0/fdp_slice``. Extraction took 58 s, each Liberty view
about 115 s and each timing report 100 to 141 s on two threads. The summary
lines of the six timing reports are given below (ps).

=====  ======  ==========  ==========  ===============  ================
Mode   Corner  Setup       Hold        Pins over limit  Register spread
=====  ======  ==========  ==========  ===============  ================
func   SS      11.1        21.3        0                44.2
func   TT      131.3       14.9        0                33.5
func   FF      186.5       7.8         0                27.8
shift  SS      9011.1      14.1        0                44.2
shift  TT      9123.5      8.8         0                33.5
shift  FF      9180.2      2.2         0                27.8
=====  ======  ==========  ==========  ===============  ================

The functional figures agree with the sign-off command's on the same
database (setup +11.1 ps at SS, hold +7.8 ps at FF). In shift the report
takes the case analysis off ``scan_en`` after the constraints are read, so
that the gated registers are timed, while the port budgets were set from the
registers' mean clock arrival with it on. This probably explains why its
shift hold at FF (+2.2 ps on an ``ing_data`` input) is lower than the
sign-off command's (+7.8 ps). The two have not been reconciled. 36 drivers have no parasitics:
``test_mode`` and unconnected macro outputs.
