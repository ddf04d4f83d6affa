====================================
Run 40: a1 ECO on the routed slice
====================================

The a1 ECO stages (``flow/eco.tcl``, ``flow/eco_route.tcl`` and
``flow/eco_merge.tcl``) were run on a copy of run 12's routed slice, which
has 76,468 instances, with three threads. The repair stage ran before
``-skip_buffer_removal`` was added to its setup repair, and it removed no
buffer.

1 Repair
========

On the a0 database, with the a1 constraints and a0's extracted wires, 3,033
pins are over 70 ps, and hold misses by 9.3 ps on 33 endpoints at the
10 ps uncertainty. Setup misses by 62.5 ps on 51 endpoints, as in a0.
The repair stage made the changes below, counted by name and cell against
the a0 database::

    a0 instances                            76468
    cells added                              1135
    cells resized                             220
    resized cells moved                        58
    nets rerouted                            2291

The added cells are 952 slew and capacitance buffers (``load_slew``,
``wire`` and ``max_cap`` names) and 183 hold buffers. That is 1,413 changes,
1.85% of the a0 instances, against the 2% rule. The repair's own figures
after it, on the a0 wires and estimates for the new nets::

    worst slack max 5.1
    worst slack min 4.3
      setup endpoints failing                     0
      hold endpoints failing                      0
      pins over the transition limit            213

Of the 213 pins, 150 are inputs of clock buffers behind the clock gates, on
nets that the frozen tree keeps. A first repair with a 10% slew margin
inserted 2,608 buffers in 1,600 nets and was stopped, since it alone took
the slice past 2%.

2 Route
=======

A first route ran ``detailed_route`` in the repair session, with the kept
nets' a0 wires in place. The router took the a0 wires as initial routing, as
intended, but its first round built every tile with all nets in it::

    Completing 30% with 2558 violations.
    elapsed time = 00:05:12, memory = 23911.78 (MB).

It was stopped at 24 GB, twice the slice's memory share. The route now runs
in a session of its own, read from DEF, where every kept net is special
wiring with its a0 shapes. Nets with M1 or M2 metal over a changed cell are
routed again too (4,784 beside the 2,291 changed nets), so that no pin is
left without an access point (DRT-1231). The global route of those 7,130
nets has no overflow. The detailed router still built every tile in its
first round and reached about 19 GB by a third of it, on M2 to M6 and on M2
to M4 alone::

    Completing 30% with 7271 violations.
    elapsed time = 00:05:46, memory = 18569.38 (MB).

A trial from a saved database with ``-no_pin_access`` stopped in
``modBlockedEdgesForMacroPin``, so every route repeats the 12 minutes of pin
access. The first full try, with 20 rounds, was stopped by a memory guard
when the machine's free memory fell below 6 GB during its first round, and
a second, with six rounds, after its first round, since its later rounds
could not end in time for a sign-off run. The route that was kept ran one
round (``ECO_ROUTE_ROUNDS=0``), in 35 minutes with a peak of 21.4 GB::

    [INFO DRT-0199]   Number of violations = 23583.
    Short                0   5462    247   2661     28    584     11     24      2     24
    eolKeepOut           0   5133      0   2174      0   1037      0     63      0      6

The first merge also took the kept nets' entries from the route's DEF,
where they are listed without wires, and left them unrouted. The merge now
takes only nets with wires, and the final database below is from the
second merge (7,130 nets).

3 Sign-off
==========

``signoff run signoff/fdp_slice.toml -D rev=a1 --only
timing,frozen,placement,goals --out build/signoff/fdp_slice-a1`` judged the
a1 database. The full run was not made, for lack of time. The figures are
compared with the repair session's on the a0 database below.

==========================================  ==============  ==============
Figure                                      a0 database     a1 sign-off
==========================================  ==============  ==============
Worst setup slack at SS                     -62.5 ps        -38.5 ps
Setup endpoints failing at SS               51              36
Worst hold slack at FF, 10 ps uncertainty   -9.3 ps         +3.9 ps
Pins over 70 ps at SS                       3,033           1,031
Of them, inputs of frozen clock buffers     150             148
==========================================  ==============  ==============

::

    PASS  frozen       4 of 4 items passed, 146 s
    fail slew/func/SS: 1031 pins over; worst clkbuf_leaf_26_u_in/g_entry[3].data_clk/A 0.1275 ns (at most 0.07)
    fail setup/func/SS: -0.038456 ns (at least 0), u_in/head_entry[0]$_SDFFE_PN0P_/QN to u_check/s2_released[5]$_DFF_P_/D; 36 of 26296 endpoints miss

The goal passes: the frozen check counts 1,135 cells added, 220 resized,
58 moved and none removed, 1.848% of the a0 instances, and 6,939 nets
rerouted. Port skew stays open as in a0 (79.4 ps against 50 ps). The run
ends in SIGNOFF FAIL for setup at SS and for two rows of the pending list,
``fdp_slice:slack:hold/func/FF`` and ``hold/shift/FF``, under which nothing
fails at a1, since those rows cover every variant of the slice. They were
left for the a0 list's keeper to narrow to ``fdp_slice-a0``.

The flow's own final report on its extraction gives +1.8 ps of setup and
-42.5 ps of hold at the header macro's read address, where the sign-off
run finds hold met, and the difference was not traced.

``make check-flops-fdp_slice`` passes on the a1 database (13,047 registers,
clock gates and macros unmoved). It was seen to fail on a copy of that
database with one flop moved a site by ``tests/cases/eco_moved_flop.tcl``::

    FAIL no register, clock gate or macro moved               1 changed: {reset_rspq_n$_DFF_P_ was {SDFHx1_ASAP7_75t_L 78786 108810 MX PLACED}, is {SDFHx1_ASAP7_75t_L 78840 108810 MX PLACED}}

4 Not done
==========

The route of the changed nets needs its later rounds, about 20 GB and an
hour, on a machine with room for it. The router's shorts on M2 and M3 are
the first thing to look at. The slice's a1 views, the top's ECO, the full
sign-off run and the GDS comparison, DRC and LVS of a1 were not run.
