======================================
Run 35: Top on run 14's slice, pins north
======================================

Run 35 rebuilt the top from its synthesis at commit de71303 on the views of
run 14's slice (insertion delay 244.1 ps in the slow view, against 409.4 ps
in run 29's), with the APB pins level with the north corridor and the test
pins between them and the middle of the west edge. It stopped after global
route on twelve threads; synthesis to global route took about 40 minutes.

==========================  ==============  ==============
Figure                      Run 34          Run 35
==========================  ==============  ==============
Setup after the tree        +4.4 ps         -87.9 ps
Hold after the tree         -10.5 ps        +9.2 ps
Setup at global route       -107.4 ps       -148.2 ps
Setup TNS at global route   -47.8 ns        -89.6 ns
Hold at global route        -1.5 ps         -16.8 ps
Overflow                    620             471
Longest scan hop            n/a             248.6 um
==========================  ==============  ==============

The APB wires no longer cross a slice. Of the 471 overflows, 394 lie on two
nets over S0 on M3: ``scan_in[18]``, whose chain holds the southern third of
the top's registers and starts at its pin on the west edge's northern half,
and one buffered wire from the south corridor at x 364 um to the north
corridor. The worst paths after the tree run from the memory ports into the
response route's clock gate (-87.9 ps at ``u_rsp_route.u_bus_gate``), and
at global route from ``core_ready`` and the APB master's answer registers;
the unpacker's lanes are again among the worst. The run was not routed in
detail and not signed off.
