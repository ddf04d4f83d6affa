=============================================
Run 07: Slice placement with port buffers set
=============================================

Run 05 left 18 output ports over the 90 ps data slew limit, because each port
buffer stayed where global placement had put it and the wire from it to the
pin was never repaired. The placement stage (``flow/place.tcl``) now moves
every buffer that drives a port alone beside its pin before repair, and the
design repair that follows buffers the wire behind it. The slice was rebuilt
from synthesis with ``make place-fdp_slice report-fdp_slice THREADS=8`` at
commit a84e65a.

The design repair of the placement stage reported::

  [INFO RSZ-0034] Found 168 slew violations.
  [INFO RSZ-0038] Inserted 308 buffers in 168 nets.

The following table compares the figures of the placed slice with run 05.

=====================================  ==============  ==============
Figure                                 Run 05          This run
=====================================  ==============  ==============
Cells after repair                     55,940          56,247
Utilization                            52.8%           52.9%
LVT / RVT / SLVT                       50 / 34 / 15%   50 / 34 / 16%
Worst setup slack, SS, ideal clock     +5.3 ps         +5.3 ps
Setup TNS                              0               0
Max-transition misses                  18              0
Global route overflow (10 rounds)      1               9
=====================================  ==============  ==============

The nine overflows of the trial global route lie among the per-source counters
at the north-east, as before, and are left to the global route of the routing
flow. The worst path is unchanged: the configuration request select through
the 256-way counter read into ``u_check/s2_released``.
