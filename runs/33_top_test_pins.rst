===================================
Run 33: Top with the test pins north
===================================

Run 33 rebuilt the top from its floorplan at commit 2fe0b4f. It kept run
32's corridor plan and moved the test and scan pins to the northern half of
the west edge, and the APB pins to the southern half, since the slices'
scan pins lie on their north edges (run 32, section 2). The slice and its
views are run 29's. The run stopped after global route on eight threads.

1 Results
=========

The figures of runs 32 and 33 are listed below, on each stage's own
parasitics (setup at SS, hold at FF).

==========================  ==============  ==============
Figure                      Run 32          Run 33
==========================  ==============  ==============
Setup after the tree        +2.0 ps         +3.3 ps
Hold after the tree         +4.3 ps         +8.6 ps
Setup at global route       -113.6 ps       -166.1 ps
Setup TNS at global route   -23.5 ns        -93.0 ns
Hold at global route        -59.0 ps        -47.2 ps
Hold TNS at global route    -7.0 ns         -11.6 ns
Overflow                    877             253
Overflow on M3              799             201
Wire length                 3,338,857 um    3,338,048 um
Cells at global route       100,326         100,313
Longest scan hop            245.7 um        240.6 um
==========================  ==============  ==============

The scan wires no longer cross a slice. Of the 253 overflows, 199 lie on one
net over S0, ``apb_pwdata[11]``: the placer drew the APB slave's registers
that hold an access for the core to the master in the middle of the die
(``u_apb/u_slave.request_wdata[11]`` at x 492 um in the north corridor),
so each APB input runs from the west edge's southern half to the north
corridor, and repair buffered one of them straight across S0, where the top
has M7 alone. The slave's registers are now fixed in the west strip beside
their pins (``flow/fdp_top/stages.tcl``). The other overflows lie in the
north corridor above the centre region (x 520 to 560 um, 47 horizontal).

The worst setup paths are the unpacker's, from ``beat_valid`` through
about 980 ps of logic into the lanes' data registers, whose clock arrives
172 ps before the launching register's::

    920.0   clock at u_rx_unpack/beat_valid/CLK
   1904.0   u_rx_unpack/u_queue/g_data[0].lane_data[381]/D
    748.4   clock at the capture register (1,748.4 in the next cycle)
   -166.1   slack

The same paths read -89.0 ps in run 32, whose placement differed only in
the pins, so the centre's register clocks, spread by up to 200 ps at
global route while they were met at the tree, are the class that setup
closure must take on next. Hold fails at the egress buffer's write data
inputs (-47.2 ps at ``u_tx_pack/u_buffer1/u_macro/wd_in[242]``).

2 Hold repair on the global routes
==================================

The global route stage first repaired hold again on its own routes, with an
incremental reroute of the split nets. On 918 endpoints its first round had
not ended after 14 minutes on one thread::

  [INFO RSZ-0046] Found 918 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -47.192 | -11630.514 | u_tx_pack/u_buffer1/u_macro/wd_in[242]

It was stopped and taken out of the stage (commit 99c3160), and the stage
was run again without it; the figures above are that run's.

3 Not done
==========

The run was not routed in detail, because the top's detailed route needs
about 35 GB and the slice's and the a1 ECO's runs held the machine's memory
until after its global route, and not signed off. IR drop was not rerun.
The placement picture of ``flow/report.tcl`` showed no standard cells and
was not kept.
