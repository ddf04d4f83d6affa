# Whiting-FDP

Whiting-FDP is the fabric-attached memory device port of a CXL 3 shared-memory
appliance. It takes port-routed 256-byte flits from one x8 link on its north
edge, checks each request against per-source permission and credit tables in
four identical slices, issues the permitted requests on a 512-bit memory port
on its south edge, and returns completions and read data to the link in flits.
It is written in SystemVerilog and implemented in ASAP7 at 1.0 GHz as a top
level `fdp_top` and one hardened slice `fdp_slice` placed four times, with 24
SRAMs. The specification is in `doc/` (start with `doc/specification.rst` and
`doc/interface.rst`).

![fdp_top routed (run 31): four slices in a row, the egress buffer and the centre logic between S1 and S2, corridors north and south](runs/fdp_top_final.png)

## Status

The design is **not signed off**. The RTL, the testbench, the model checks,
the constraints and the flow exist at full size, and the RTL is frozen (see
below). The slice was rebuilt to GDS in run 14 (commit c776f23, final
stage of commit 1740f6d), and its full sign-off run gives SIGNOFF OPEN: 26
checks pass, among them setup, hold, port skew, DRC, LVS, routing, power and
IR drop, and only data slew on 47 pins (worst 98.4 ps against 90 ps) and
the record that waits for it stay open. The top's last routed database is
run 31's (commit 22114db, on run 29's slice), signed off in parts in runs 30
and 31 and, for power and IR drop, again this stop on run 31's database
(`signoff run --only power,ir`, 224.5 mW at the workload's activity, IR
2.482% on VDD against 1.2%).

The top's corridors now follow a bus plan (`doc/specification.rst`, section
8.10, reviewed in `doc/design_review.rst`, section 4), which
`flow/fdp_top/buses.tcl` places before global placement. Runs 32 to 35
rebuilt the top with it and stopped at global route (run 32 at commit
2fe0b4f's scripts, run 35 at commit de71303 on run 14's slice): setup on global route parasitics
went from -367.2 ps in run 31 to -113.6 ps in run 32, with 17 failing
slice-pin endpoints, 22% less wire, and 28,064 planned corridor buffers in
place of 35,000 repair buffers. The worst paths are now inside the centre
region, where the top's register clocks spread by up to 200 ps on the
global routes (-148.2 ps in run 35), and wires that repair strings straight
from one corridor to the other across a slice still overflow there (471 in
run 35, on the south scan chain's input and one other wire). The top has not
been routed in detail since the plan. Each miss stands in `signoff/pending`. The
a1 ECO stages (`make eco-fdp_slice`, `make eco-fdp_top`, `doc/specification.rst`
section 10) are written and were tried on run 12's slice (run 40): 1,135
cells added, 220 resized and 58 moved, 1.848% of the instances against 2%,
hold met at FF with 10 ps of uncertainty, pins over 70 ps from 3,033 to
1,031, and setup -38.5 ps after one round of routing of the changed nets
with 23,583 router markers left; the top's ECO has not been run. The a1
constraints are chosen by `FDP_REV` in the common SDCs, whose a0 values
are unchanged, but whose new content makes `make` redo both levels from
global placement once.
Bench, coverage and mutant figures come from run 30's sign-off at commit
32e364e. `runs/runs.rst` lists every run with its record.

Targets against measured results:

| Target | Required | Measured | Source |
|---|---|---|---|
| Requests on `mreq_` in the workload | at least 950 per 1,000 cycles | 1,000 | bench run `workload` |
| Ingress slot to `mreq_` | at most 10 cycles | 10 | bench run `latency` |
| One slice alone | stated | 766 requests, 281 read completions per 1,000 cycles | bench run `one_slice` |
| Bench and coverage | 12 runs pass; 90% lines and branches | all pass; slice 98.9% and 98.8%, top 99.0% and 98.2% | run 30 sign-off at both levels |
| Mutants | 26 of 30 and 14 of 20 | top 29 and 16, slice 28 and 18 | run 30 sign-off at both levels |
| Core clock, slice | 1.0 GHz at SS with OCV | +12.1 ps setup on extracted parasitics | run 14 sign-off (met) |
| Core clock, top | 1.0 GHz at SS with OCV | -435.6 ps routed (run 31); -113.6 ps and -166.1 ps at global route with the bus plan | runs 31, 32, 33 (open) |
| Hold at FF | met with 5 ps uncertainty | slice +7.4 ps; top -59.8 ps at FF, -85.4 ps at SS (run 31), -47.2 ps at global route (run 33) | runs 14, 31, 33 (top open) |
| Skew 100 ps | across the hierarchy | slice alone 43.4 ps; across the hierarchy 198.4 ps at SS, 185.9 ps at FF on runs 31 and 12 | `skew-fdp_slice` on run 14, `flat-timing` on run 31 (open) |
| Clock slew 60 ps at TT | met | slice met; top 223.5 ps at 5 of 12,759 clock pins | runs 14, 31 (top open) |
| Max transition on data nets | 90 ps | slice 47 pins over at SS, worst 98.4 ps; top 25,693 pins over at SS, worst 397.4 ps | runs 14, 31 (open) |
| Slice utilization | 54% | 52.9% placed (run 07 outline), 58.3% routed | runs 07, 14 |
| SLVT share | at most 32% of cells per level | slice 12.3%, top 8.7% (routed) | runs 14, 31 |
| Hold buffers | under 8% of cell area per level | slice 4.17%, top 3.67% (routed) | `check-cells` on runs 14 and 31 |
| Cells | about 50,000 a slice and 47,000 top after synthesis (size bars 100,000 and 94,000) | 50,285 a slice (synthesis), 66,953 routed; top 47,255 (synthesis), 109,218 routed (run 31), 100,313 at global route with the bus plan (run 33) | runs 14, 31, 33 |
| Outline | die area at most 25,410 and 260,000 um2 | slice 224.0 by 113.4 um (25,401 um2); top 1,141.9 by 227.6 um (259,896 um2, 5.0:1) | runs 14, 31 |
| Static IR drop | 0.8% slice, 1.2% top | slice 0.65% on the worst rail; top 2.482% VDD, 2.424% VSS at the slices' supply nodes, 1.24% at the top's own cells | run 14 sign-off; `signoff --only power,ir` on run 31 (top open) |
| DRC, LVS | clean | slice clean; top 14,477 deck markers on 529 of 2,645 windows, 103,986 router markers, LVS 4,083 shorts and no open | runs 14, 31 (top open) |
| a1 ECO | within 2% of instances per level | slice 1.848% on run 12's slice (setup -38.5 ps and 23,583 router markers after one routing round); top not run | run 40 (open) |

## RTL freeze

The RTL is frozen at commit 311a531 (the slice's RTL has not changed since
commit aeab72a). From then on an RTL change needs a reason from a sign-off
report, a review or a failing test, and its commit states it. One change
has been made since: commit ab65a48 merges each side's completion buses in a
module that synthesis keeps, because the top's trial global route overflowed
where both buses of a side ran to a four-input OR at the centre (run 25).

## Closed and open

Closed: the specification and interface, the design review table with its
three reviews (the architecture, the corridors and the bus plan), the two
Murphi models (`make model`), the RTL of every unit, the self-checking bench
(12 runs, passing, with coverage and mutants passing at both levels), the
constraints of both levels in both modes, synthesis, floorplan, macro
placement, power grid, scan and placement of both levels from committed
scripts, and the top's register stages on its long paths (run 06). The
slice is built from RTL to GDS and its views by `make route`, with its clock
gates split at their registers into one tree (run 14), and its sign-off run
passes every check but data slew and the record: setup +12.1 ps at SS, hold
+7.4 ps at FF, port skew 23.4 ps, the register spread of 43.4 ps
(`skew-fdp_slice`), hold buffers at 4.17% of the cell area, DRC, LVS,
routing, the grid, power (44.1 mW) and IR drop (0.65%). The top is routed
to GDS by `make top` (run 31, one round of detailed routing), and on it the
sign-off command passes the gate-level runs, equivalence, the RTL
comparison, structure, crossings, placement, the grid, the macros, the
corners, power (224.5 mW at the workload's activity) and the DRC deck's
comparison of the GDS with the database. Its cell mix is met, and the scan
shift simulation passes through all 20 chains of the routed top and slices
(runs 30 and 31). The own four-state simulation passes on the RTL of commit
311a531 (`runs/own_checks.rst`). CI runs its steps side by side in 14.6
minutes on 15 cores (commit bff30aa).

Open, at the slice (rows of `signoff/pending`): 47 data pins over 90 ps at
SS after detailed routing, 44 of them in the per-source counters, whose
fix (a 25% slew margin on the global routes, run 14b) was not routed.

Open at the top: the detailed route with the bus plan, which has not been
run (runs 32 to 35 stopped at global route, with 253 to 877 overflows, most
on a few wires buffered across a slice);
setup inside the centre region, where the unpacker's lane registers are
clocked up to 172 ps before their launching registers on the global routes
(-166.1 ps in run 33); hold at the egress buffer's inputs (-47.2 ps at
global route); the register spread of the top's tree (198.4 ps in run 31)
and port skew (87.1 ps); data slew (25,693 pins over 90 ps on run 31's
one-round route); static IR drop (2.482% against 1.2% at the slices' supply
nodes, where the check draws each slice's power from the middle of its M6
pin stripes, and 1.24% at the top's own cells west of the egress buffer);
DRC, LVS and routing (run 31's one-round route: 14,477 deck markers, 4,083
shorts, 103,986 router markers); flat
timing and skew across the hierarchy on the new levels; and the a1 ECO on
the final databases. The cell counts are about twice the first estimates,
because the 512-bit buses are registered at every boundary (runs 01 and
06), and the locked size bars follow the corrected sizes.

## Tools

The project needs the machine's `signoff` command (the sign-off of record:
only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout. `make model` also needs rumur (Debian package
`rumur`) and a C compiler.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, run side by side: sign-off's lock, design, bench, coverage and mutant checks at both levels, the slice through global placement with its constraint checks, `signoff run --early` on both levels, and the floorplan and scan target check |
| `make place` | Both levels from RTL through placement, with cell counts, timing reports and pictures under `build/` |
| `make route` | The slice through scan chains, clock tree, global and detailed route, fill, final database, GDS and its views from the final database (its detailed route took 54 minutes on six threads in run 14) |
| `make top` | `make route`, then the top with its corridor plan through scan chains, clock tree, global and detailed route (up to 30 rounds), fill, final database and GDS on the routed slice's views (global placement to global route took about 45 minutes on eight threads in run 33; the detailed route with the plan has not been timed) |
| `make signoff` | `make top`, then the sign-off command on both levels and the own checks; fails at the end if any of them failed |
| `make model` | The two Murphi models and their counterexample switches (outside CI) |
| `make own-checks` | The project's own checks on the final views: four-state reset simulation, SLVT and hold-buffer share, scan shift through every chain, and clock skew and flat timing across the levels (`make fourstate`, `check-cells`, `scan-shift`, `skew-LEVEL` and `flat-timing` run one each) |

`.ci/run` installs what it needs and calls `make ci`, which runs the landing
checks side by side as make jobs. Results go to `build/`, which is not part
of the repository. Sign-off's RTL checks of each level (one `signoff run
--only` a level) start beside the slice's synthesis and global placement.
Once the slice is placed, one job builds the slice's views, synthesises the
top on them and runs the top's early sign-off, while the slice's constraint
checks in both modes, its early sign-off and the floorplan and scan target
check take the other job slots. Each step writes its output to
`build/ci/STEP.log` and prints one line with its time when it ends, or the
last 40 lines of its log when it fails. A failed step stops only the steps
that need its result, and `make ci` fails after the others have ended.

`CI_CORES` (15 by default) sets the cores that CI may use. Of 15, the top's
RTL run gets 6, the slice's 5 and the layout steps 3, as placement threads
and then as one-thread jobs, and one core is kept spare for the short
one-thread tools that the sign-off command starts outside its `-j` count.
The top's mutants gain most from cores. Global placement took 576 s on two
threads (commit b552f44) and 745 to 1,030 s on one (commits 58b1894 to
d61a8e9) in test runs on a shared machine.

The following table gives the steps of one run of `.ci/run` from a fresh
clone of commit d61a8e9, with an empty home and build folder, on 6 cores
(`taskset -c 0-5` with `CI_CORES=6 CI_SPARE=0`, so 3, 2 and 1 cores) while
other place-and-route runs shared the machine. It lists each step's time
and when it ended, counted from the start of the run. The whole run took
1,247 s (20.8 minutes) and passed. With the default split on 15 cores of
an otherwise idle machine, a run from a fresh clone of commit bff30aa
passed in 873 s (14.6 minutes).

| Step | Contents | Cores | Time (s) | Ended (s) |
|---|---|---|---|---|
| `rtl-fdp_top` | Lock, design, bench, coverage and mutants of the top | 3 | 1,190 | 1,190 |
| `rtl-fdp_slice` | The same checks of the slice | 2 | 717 | 717 |
| `place` | Slice synthesis (about 147 s), floorplan to scan (11 s) and global placement (745 s) | 1 | 903 | 903 |
| `synth-fdp_top` | The slice's three views (50 s) and the top's synthesis | 1 | 148 | 1,051 |
| `early-fdp_top` | `signoff run --early` on the synthesised top | 1 | 145 | 1,196 |
| `early-fdp_slice` | `signoff run --early` on the placed slice | 1 | 214 | 1,117 |
| `checks-func` | Constraints, macros and supplies of the placed slice in functional mode | 1 | 63 | 1,180 |
| `checks-shift` | The same in scan shift | 1 | 67 | 1,247 |
| `floorplan` | Floorplan and scan targets of the placed slice | 1 | 1 | 1,191 |

A run from a scratch clone of the same commit, with `scan_en` misspelt in
the slice's shift constraints, failed as it should. `checks-shift` and
`early-fdp_slice` failed and printed the tool's lines (`port 'scan_enable'
not found`), every other step passed, and `make ci` ended with `ci: FAILED`
and exit status 2 after 1,344 s.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM models |
| `tb/`, `model/` | Testbench; reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | Synthesis settings and the Tcl stages; the floorplan and scan target check |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations, with the locked limits |
| `doc/` | Specification, interface, integration notes, design review, verification plan, model check |
| `runs/` | Run table, run records, layout pictures and report excerpts |
