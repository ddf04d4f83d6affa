==================================
Run 32: Top with the corridor plan
==================================

The top was placed again from its scan stage with the bus plan of the
specification (section 8.10): every corridor wire on a lane of its own,
one BUFx6f a column every 80 um from the edges of the centre region, a tap
buffer above each slice pin that the top drives and a pickup buffer above
each pin that a slice drives, and the OR gates that merge the two slices of
a side on their lanes as OR2x6. ``flow/fdp_top/buses.tcl`` places these
cells before global placement and holds the wires between them. The same
run took four further changes: the top's scan chains cut into 50 um strips
of x, out along the upper half of each strip and back along the lower half;
the core reset synchroniser halfway between the north and south edges; clock
gates of 16 registers or more as ICGx4; and M2 kept at 40% of its tracks in
the corridors over the slices. The slice and its views are run 29's. The run
stopped after global route on eight threads, in a second checkout at commit
2fe0b4f's scripts, and was judged there.

1 Placing the plan
==================

The script reported::

  bus plan: 2208 merge gates placed, 25650 cells and 32304 wires held,
  28064 repeaters in 6 + 6 columns on 1855 slice nets and 44 configuration nets

No held wire between two planned cells is longer than 90.8 um (half
perimeter, lane offsets included). Four attempts failed before it ran
through, each on a rule of the resizer or the placer:

- ``[ERROR RSZ-3006] Failed to insert buffer before loads for net
  bus_wire_20026``, after ``Load pin 'bus_repeater_20025/A' is
  dont_touch``: repair cannot buffer a wire that ends on an untouchable
  cell. Every wire that ends on a fixed planned cell now starts at a planned
  cell or a slice pin and is held, and the repeater at the edge of the
  centre region, whose driver or loads are placed later, is a free BUFx16f,
  which sizing can only make smaller.
- Overlaps of 777 merge gates after global placement, which timing-driven
  placement had sized from OR2x2 to OR2x4 in place: the gates are OR2x6
  from the start and held.
- ``bus_repeater_1220 is marked do not touch and will be skipped in global
  connections``: the supplies are connected before the cells are held.
- An overlap of two ICGx4 of the APB master, which ``stages.tcl`` had fixed:
  a sized gate is legalized with the tree.

2 Results
=========

The stages are compared with run 31's below (setup at SS and hold at FF on
each stage's parasitics).

==========================  ==============  ==============
Figure                      Run 31          Run 32
==========================  ==============  ==============
Setup after the tree        -256.3 ps       +2.0 ps
Hold after the tree         +8.5 ps         +4.3 ps
Setup at global route       -367.2 ps       -113.6 ps
Setup TNS at global route   -179.9 ns       -23.5 ns
Hold at global route        -44.0 ps        -59.0 ps
Overflow                    1,040           877
Wire length                 4,270,022 um    3,338,857 um
Cells at global route       108,518         100,326
Repair buffers              55,332          19,326
Corridor cells (planned)    0               28,064
Hold buffers                5,344           5,029
==========================  ==============  ==============

The layers' use at global route is listed below, each against the layer's
capacity after the adjustments.

=======  ==========  ==========
Layer    Run 31      Run 32
=======  ==========  ==========
M2       34.8%       42.7%, of a capacity cut by 58%
M3       26.7%       12.8%
M4       38.1%       53.8%
M5       20.4%       11.3%
M6       29.8%       24.0%
M7       11.5%       1.7%
=======  ==========  ==========

Of the 818 setup endpoints that fail at global route, only 17 are slice
pins (``ing_data`` of S0 and S3, worst -56.5 ps) and 11 the configuration
stage of S3 (-15.6 ps). The rest lie in the centre: 547 in the unpacker
(-89.0 ps), 230 in the packer (-113.6 ps) and 11 in the response route. The
worst path runs through ten BUFx2 of a long-wire repair to the packer's skid
gate, whose clock reaches the gate 325 ps before the launching register's,
and the unpacker's worst paths lose 120 ps to a capture clock that arrives
before the launch clock::

    907.0   clock at u_tx_pack/write_slot[2]/CLK
   1668.9   u_tx_pack/u_skid_gate.u_icg/ENA, after wire71575 to wire71566
   1581.6   clock at the gate's CLK, setup 48.3 ps
   -113.6   slack

The 877 overflows are 799 on M3, and 788 of them lie over S0 (x 120 to 240
um, y 57 to 171 um) on four nets. These are scan wires of S1 and S0 from
the slices' north edges to the scan pins on the southern half of the west
edge, which repair had buffered along a straight line across S0, where the
slice leaves the top only M7; the router gave them M3 instead. The test pins
now stand on the northern half of the west edge (``flow/fdp_top/plan.tcl``).
The other overflows lie in the north corridor beside the centre's west edge
(x 440 to 480 um, 46) and above the centre (x 520 to 560 um, 30).

Hold fails at global route on 584 endpoints, 417 of them in the packer: the
egress buffer's address inputs by up to 59.0 ps, since hold was repaired on
placement parasitics before routing. The global route stage now repairs hold
again on its routes and reroutes the split nets incrementally.

The longest scan hop is 245.7 um, from the packer's head register to the
configuration stage of S2, six hops of the 12,755 are longer than 200 um,
and 12,719 are shorter than 50 um.

3 Not done
==========

The run was not routed in detail and not signed off: the scan wires over S0
would have left the detailed router guides on a layer that the slice
blocks. IR drop was not rerun, and the grid is as in run 31. The centre's
clock skew and the enable paths of its clock gates, now the worst class of
setup, were not changed.
