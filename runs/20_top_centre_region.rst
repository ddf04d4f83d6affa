=======================================
Run 20: Top centre region and link pins
=======================================

Run 06 left the placed top far from routable. Its congestion markers lie in
the north corridor over the inner halves of S1 and S2 and in the centre, and
the cells there belong to ``u_rx_unpack`` and ``u_tx_pack``. The placed
cell area of run 06, summed in 50 um columns of the north corridor (48.9 um
high), shows the unpacking logic packed over S1::

  x (um)   buffers   u_rx_unpack   u_tx_pack   density
  350      256       1,089         0           0.55
  400      201       1,190         0           0.58
  450      264       474           435         0.48

The four egress macros with their halos and pin strips take 90.5 of the
106 um of the centre region, so nothing of the centre logic fits beside them
at the slice row's height. The link pins took the whole middle third of the
north edge (x 349 to 698 um), and ``rx_data`` lay over S1, which pulled the
unpacking logic into the corridor where the ingress and completion buses of
S0 and S1 run. The router then spilled horizontal wires over S1, where the
slice's abstract leaves only M7, and the overflow there is at capacity 0::

  violation type: Horizontal congestion
    comment: capacity:0 usage:3 overflow:3
    bbox = (400.7100, 147.0600) - (401.2800, 147.6300) on Layer -

Fix. The centre region grows from 106 to 200 um (``flow/fdp_top/plan.tcl``),
and the link and memory pins move onto the part of the middle third that
lies over it (x 483.9 to 675.9 um), so no link or memory wire runs along a
corridor over a slice. The outline becomes 1,141.9 by 211.1 um (5.4 to 1).
The specification derives the width (Whiting-FDP Specification, section
8.9) and gives the new corridor counts (section 8.2).

Four placements were tried on the new floorplan of commit 185b4a6, all
from the same scan netlist. The first kept none of the buffers of timing-driven placement
(``-keep_resize_below_overflow 0``), on the reading that the 60,856 buffers
kept from its first round at overflow 0.63 were the excess. Repair on the
final placement then inserted more, every 20 to 25 um along each long net::

  [INFO RSZ-0038] Inserted 86115 buffers in 11087 nets.
  0* | ... | -1135.230 | -58632.3 | -270137.0 | 1959 | g_slice\[0\].u_cfg_stage.master_err$_SDFF_PN0_/D

Setup repair made no progress in 20 minutes and was stopped, and the
setting was dropped. A routability-driven placement did not converge (its
overflow stayed at 0.11 after 3,280 iterations, with 24% more wire length)
and was stopped too. The third is the stock timing-driven placement, which
the flow keeps, and the fourth the same at a density of 0.45 instead of
0.62.

The repeater count follows from the buffering, not from the kept buffers.
Repair spaces BUFx3 to BUFx4f about 25 to 40 um apart on every long net,
which is about the delay-optimal spacing for the platform's estimate of
32 ohm and 0.17 fF a micron, and some 11,000 nets run a few hundred microns
from the centre to the slices, the pins or the configuration stages.

The following table compares the placements. Timing is the worst setup
slack at SS in ``func`` with an ideal clock, read in a separate session with
placement parasitics. Overflow comes from a trial global route with a 25%
layer reserve. Run 06's route and the first two on the new floorplan
included the unbuffered clock nets. On the chosen placement that route
stopped on them, at the gcell below the clock pin::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (1011, 317) usage=65535 limit=3400

so the chosen and the last placement were routed again with ``clk`` and
``pclk`` left out, as they are a tree of short nets once the clock tree
stands.

=================================  ==============  ==============  ==============  ==============
Figure                             Run 06          Keep none       Stock, chosen   Density 0.45
=================================  ==============  ==============  ==============  ==============
Centre region                      106 um          200 um          200 um          200 um
Standard cells                     112,865         134,797         116,198         118,341
Buffers                            about 66,000    91,425          72,826          74,969
Utilization                        56.1%           52.3%           51.6%           51.7%
Worst setup slack                  +16.4 ps        -1,135.2 ps     +15.7 ps        -65.5 ps
Setup TNS                          0               -270.1 ns       0               -0.89 ns
Trial route rounds                 10              5               5               5
Clock nets routed                  yes             yes             no              no
Overflow M2                        73,212          85,278          20,265          25,898
Overflow M3                        17,893          186,761         43,058          24,070
Overflow M4                        39,884          45,329          12,706          25,368
Overflow M5                        8,616           105,495         22,860          10,001
Overflow M6                        20,711          25,048          10,841          16,866
Overflow M7                        2,768           50,009          12,349          3,799
Total overflow                     163,084         497,920         122,079         106,002
=================================  ==============  ==============  ==============  ==============

Routed with its clock nets, the placement with density 0.45 gave 106,243
overflows, nearly the same. It spreads the centre logic and cuts the
overflow by 13%, but its setup repair left a ``u_tx_pack`` path 65.5 ps
short after the last slew repair, so the flow keeps the stock density. The
Keep none column is after global placement, before setup repair.

The chosen placement has 51.6% utilization, meets the clock with 15.7 ps to
spare, and passes the project's floorplan check (channels 11.976 um, link
and memory pins within the middle thirds, macros facing the logic).
``fdp_top_place_centre.png`` is its picture. Against run 06, whose route
had twice the rounds and the clock nets, the horizontal overflow fell to a
third on M2 and M4 and to a half on M6, and the unpacking logic now sits
over the centre region, while the vertical overflow grew. The routes still overflow in three places, as
the first 20,000 markers of the chosen placement show (per 50 by 20 um)::

  vertical, y 160 to 180 um, over the north pin rows of S1 and S2
     x (um)  200   250   300   350   400   450    650   700   750   800   850
             301  1079  2083  2821  2648   953    376  2877  1893  2273  2051
  vertical, y 20 to 60 um, over the south pin rows (x 200 to 300 and 800 to 900)
  horizontal, y 120 to 220 um, at the west end of the centre region
  (x 450 to 500 um) and over and above the egress macros (x 550 to 600 um)

Each slice has 1,231 pins on its north edge, about 8 a micron and all on
M5, and repair had lined 8,763 cells up in the 3 um of rows along the
slices' north and south edges. A keep-out of 3 um along the slices' edges,
tried on the placement with density 0.45, stopped in legal placement,
because the tap cells of the rows that it covered counted as outside any
row::

  [WARNING DPL-0004] Placed in rows check failed (188).
  [ERROR DPL-0033] detailed placement checks failed.

Those 8,763 cells of the chosen placement were then moved out of the 3 um
strips outside the flow and legalized again (worst setup slack +12.9 ps),
and the same trial route gave 125,613 overflows (M2 21,743, M3 43,368, M4
13,487, M5 23,089, M6 11,426, M7 12,500), no fewer than before. The vertical
overflow over the pin rows is therefore that of the pin drops themselves,
about one pin in every 0.13 um of M5, and not that of the repeaters beside
them.

Not done: a route without overflow. The candidates left are the slices'
pin layers (M3 and M5 both, which the slice's plan ruled out for mirrored
copies), a lower layer reserve at the pin rows, and a lower placement
density at the west end of the centre region, each to be judged by the same
trial route. The repeater count was not reduced.
