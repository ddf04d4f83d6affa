==============================================
Run 38: Top placement density and edge columns
==============================================

Run 38 rebuilt the top from its power grid on the views of run 15's routed
slice, with the scripts of 5d526e6 except for the positions of the edge
columns given below. Two causes of run 37's 92
overflows were addressed. The top's own logic stood at the 0.62 density
target north of the egress buffer's western banks, while the centre region
holds it at about 30% on average, so the target went to 0.50. The repeaters
at the edges of the centre region, one BUFx16f on every chain, filled the
corridor rows beside each edge in a single column, so they were spread over
six columns 3 um apart from 7.5 um outside the edge to 7.5 um inside it.
Repair on the global routes was added back behind a test that the route is
free of overflow.

The clock tree stage ended at +4.4 ps of setup and +7.8 ps of hold. Global
placement took 1,273 s and the clock tree 827 s on six threads. The route
still overflowed::

  M2             2435654       1068586           43.87%             1 /  0 /  8
  M4             4577886       2492277           54.44%             1 /  0 / 38
  M6             3280831        773063           23.56%             1 /  0 / 15
  Total         22956647       5562666           24.23%             3 /  0 / 61
  [ERROR UKN-0010] global route left overflow, see reports/congestion_route.rpt: EST-0005

The banks' corner is clear. All 61 overflows lie between x 467 and 479 um
in the north corridor over the east end of S1, 47 of them in one column of
gcells at x 477.7 um from y 169 to 224 um, where the core grid's M7 strap
pair (x 477.2 to 478.8 um) stacks its vias down to the M2 rails. Beside
that strap the corridor holds 890 cells of the unpacker between x 440 and
472 um, against a few dozen in run 37. The outer edge columns pulled the
unpacker's ingress registers after them, and at the lower density there
was room to follow.

===========================  ==============  ==============
Figure                       Run 37          Run 38
===========================  ==============  ==============
Placement density target     0.62            0.50
Edge repeaters               one column      six, -7.5 to +7.5 um
Setup after the tree         -0.5 ps         +4.4 ps
Hold after the tree          +7.3 ps         +7.8 ps
Overflow at the banks        58              0
Overflow beside S1           34              61
===========================  ==============  ==============

The next run keeps the density and puts all six edge columns inside the
centre region, 1.5 to 16.5 um from the edge. The run has no figures on
global routes and was not routed.
