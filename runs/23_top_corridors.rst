=================================================
Run 23: Top wire estimate and corridor height
=================================================

Run 20 left the placed top with 72,826 buffers among 116,198 cells and a
trial global route that overflowed 122,079 times. Two causes were read from
its reports. Repair spaced a repeater every 25 to 40 um along each long net,
which is about the optimum for the platform's signal wire estimate of 32
ohm/um, while the top's long nets run on M4 to M7 at 12 to 20 ohm/um. And
the markers lay in the north corridor over the inner halves of S1 and S2,
where each slice's 1,231 north pins drop into the rows that also hold the
repeaters of both slices of a side.

Three placements were made from the same top netlist (RTL of commit
ce93c0b), each with ``make report-fdp_top THREADS=4`` on the slice's views
from its global placement:

- A: the average RC of M4 to M7 for signal wires in every top stage before
  routing (``flow/fdp_top/wire_rc.tcl``, commit a7d70f8), corridors of
  48.9 um.
- B: A with both corridors raised to 57 um (commit 7af1560). The outline
  becomes 1,141.9 by 227.6 um, 5.0 to 1.
- C: B with ``u_rx_unpack``, ``u_tx_pack``, ``u_mem_arb`` and
  ``u_rsp_route`` held in a region between S1 and S2 (design review R15).

C did not place. Its 41,757 grouped cells stayed at an overflow of 1.476
for 2,000 iterations, and the placer stopped::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
  resulting in an invalid step length (Inf or NaN).

The region was dropped again, and R15 stays open. A and B are compared
below. Slack is the worst setup slack at SS in ``func`` on the estimate that
each run placed with. Overflow comes from the trial global route of
``flow/report.tcl`` (a quarter of each layer held back, ten rounds). Run 20's
route had five rounds and is not directly comparable.

=====================  ============  ============  ============
Figure                 Run 20        A             B
=====================  ============  ============  ============
Corridors              48.9 um       48.9 um       57 um
Standard cells         116,198       105,498       106,328
SLVT                   n/a           7.4%          7.6%
Utilization            51.6%         51.0%         47.3%
Worst setup slack      +15.7 ps      +55.4 ps      +8.4 ps
Overflow M2            20,265        12,443        5,903
Overflow M3            43,058        11,271        9,181
Overflow M4            12,706        8,085         3,144
Overflow M5            22,860        5,122         4,384
Overflow M6            10,841        4,227         1,503
Overflow M7            12,349        2,024         2,133
Total overflow         122,079       43,172        26,248
=====================  ============  ============  ============

The lower estimate removed about 10,700 cells, nearly all repeaters. The
taller corridors cut the overflow by another 39%, and the flow keeps both.
B's 13,147 markers, counted in cells of 50 by 20 um, still gather at the
west end of the centre region and over the inner halves of S1 and S2::

  horizontal  x 400 to 500 um, y 140 to 180 um     3,028
  vertical    x 300 to 500 um, y 160 to 200 um     3,892
  vertical    x 700 to 850 um, y 160 to 200 um     2,124

Of the horizontal markers, 1,692 lie over S1 (x below 480 um, y below
170.4 um), where the slice's abstract leaves the top no horizontal layer
(``capacity:0``). They come from nets that reach S1's north pins from the
side. B is the flow's placement from commit 7af1560 on.
