===============================================
Run 49: Top global route stage on run 47's tree
===============================================

Run 49 ran the top's global route stage (``flow/fdp_top/global_route.tcl``
of commit 62e81a3, with its new slew pass after the timing repair) on run
47's clock tree, with ``make global_route-fdp_top THREADS=6
SLICE_VIEWS_FROM=final`` and the clock tree stage named old. The stage
had not ended when the run was stopped, so it wrote no database.

1 Figures
=========

The repairs before routing, on placement parasitics, took the nets that
the clock tree stage's repair had loaded::

  [INFO RSZ-0034] Found 1459 slew violations.
  [INFO RSZ-0038] Inserted 2835 buffers in 1391 nets.
  [INFO RSZ-0032] Inserted 144 hold buffers.

The route ended without overflow after 10 of its 30 extra rounds, in
about 80 minutes::

  Total         23011028       5452937           23.70%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 3307264 um

The slew pass on the global routes then took about 130 minutes on one
thread, under 1,000 nets a minute::

  [INFO RSZ-0034] Found 2723 slew violations.
  [INFO RSZ-0038] Inserted 4084 buffers in 2602 nets.

Setup on the new routes started at -102.2 ps with 746 failing endpoints,
in the unpacker's ingress queue as in run 44, and the repair left one::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -102.158 |   -18452.4 |    -8720.9 |    746 | u_rx_unpack/u_queue/g_data\[1\].lane_data\[494\]$_DFF_P_/D
  [INFO RSZ-0051] Resized 445 instances: 115 up, 0 up match, 0 down, 330 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair then found 1,248 endpoints below its 10 ps margin, starting
at -57.7 ps (TNS -16.26 ns) at ``u_rx_unpack/beat_data[117]``. After 990
iterations it stood at -31.7 ps and -0.23 ns on scan inputs of the ingress
queue, and it was still running when the run was stopped::

        0 |       0 |       0 |            0 |    +0.0% | -57.704 | -16261.362 | u_rx_unpack/beat_data[117]$_DFF_P_/D
      990 |      61 |      20 |            0 |    +0.1% | -31.733 | -226.987 | u_rx_unpack/u_queue/g_row[2].stored_request[154]$_DFF_P_/SI

==================================  ==============  ==============
Figure                              Run 44          Run 49
==================================  ==============  ==============
Overflow                            0               0
Slew violations, first GR pass      2,828           2,723
Buffers of that pass                4,217           4,084
Setup before repair                 -160.4 ps       -102.2 ps
Setup endpoints before, after       1,488, 3        746, 1
Hold endpoints before repair        n/a             1,248 (-57.7 ps)
==================================  ==============  ==============

2 What is open
==============

The second slew pass after the timing repair, which the stage gained for
the 1,610 pins that run 44 left over 90 ps, has not been run. At the rate
of the first pass it takes about two more hours, so the whole stage needs
about eight hours on this machine, most of it in repair on one thread.
The next top run starts from run 50's clock tree, whose long nets are
split, so this stage is run again there in any case.
