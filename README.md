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
below). Both levels are built to GDS from committed scripts: the slice in
run 29 (commit 7212fde, rebuilt with the same figures in run 30), the top in
run 31 (commit 22114db, whose flow scripts are those of this checkout). The
slice's full sign-off run gives SIGNOFF OPEN: 24 checks pass, among them the
RTL comparison, DRC, LVS, IR drop and the gate-level runs, and setup at SS,
hold at FF, data slew and port skew stay open in `signoff/pending`.

Every check of the sign-off command has run on the top, in parts (`signoff
run --only`): all of them on run 29's database (run 30), and the timing,
DRC, LVS, comparison and gate-level checks again on run 31's. Lock, design,
bench, coverage, mutants, goals, gate-level runs, size, equivalence, the RTL
comparison, structure, crossings, placement, grid, macros, corners,
parasitics, the constraints and the exceptions pass, and so does the DRC
deck's comparison of the GDS with the database. On run 31, setup misses by
435.6 ps at SS on one scan hop that functional mode times, and by 284.1 ps
on the ingress and completion corridors; hold misses by 85.4 ps at SS and
59.8 ps at FF in the packer; 25,693 pins miss the 90 ps slew limit at SS;
port skew reaches 87.1 ps against 50 ps; the DRC deck finds 14,477 markers
on a fifth of the die, where the one-round detailed route left its 103,986
markers; LVS traces the top and finds no open net but 4,083 shorts, one
of them joining VDD and VSS, on the route with its markers open. On run 29's database the routing check failed with
96,422 router markers and 18,936 shorts (no open net). The power and IR
checks stop before any figure, because the top's limits name SRAMs that
only the slices place, a fault of the command that stands in
`signoff/pending` as 'tool:', and the own check `make ir-fdp_top` stands
in. Each miss stands in `signoff/pending`. The a1 ECO has not been
started. Bench, coverage and mutant figures come from run 30's sign-off at
commit 32e364e. `runs/runs.rst` lists every run with its record.

Targets against measured results:

| Target | Required | Measured | Source |
|---|---|---|---|
| Requests on `mreq_` in the workload | at least 950 per 1,000 cycles | 1,000 | bench run `workload` |
| Ingress slot to `mreq_` | at most 10 cycles | 10 | bench run `latency` |
| One slice alone | stated | 766 requests, 281 read completions per 1,000 cycles | bench run `one_slice` |
| Bench and coverage | 12 runs pass; 90% lines and branches | all pass; slice 98.9% and 98.8%, top 99.0% and 98.2% | run 30 sign-off at both levels |
| Mutants | 26 of 30 and 14 of 20 | top 29 and 16, slice 28 and 18 | run 30 sign-off at both levels |
| Core clock, slice | 1.0 GHz at SS with OCV | -62.5 ps, 61 endpoints, TNS -1.332 ns on extracted parasitics | run 12 (open) |
| Core clock, top | 1.0 GHz at SS with OCV | -435.6 ps on one scan hop, -284.1 ps on the corridors, 6,067 endpoints, TNS -465.1 ns, after a one-round detailed route with 103,986 markers | run 31 sign-off (open) |
| Hold at FF | met with 5 ps uncertainty | slice -4.3 ps on 5 paths into the data macros; top -59.8 ps at FF (451 endpoints) and -85.4 ps at SS, in the packer | runs 12, 31 (open) |
| Skew 100 ps | across the hierarchy | slice alone 132.6 ps; across the hierarchy 198.4 ps at SS, 185.9 ps at FF | `skew-fdp_slice` on run 12, `flat-timing` on run 31 (open) |
| Clock slew 60 ps at TT | met | slice 37.9 ps; top 223.5 ps at 5 of 12,759 clock pins | runs 12, 31 (top open) |
| Max transition on data nets | 90 ps | slice 97 pins over at SS, worst 157.1 ps; top 25,693 pins over at SS, worst 397.4 ps | runs 12, 31 (open) |
| Slice utilization | 54% | 52.9% placed (run 07 outline), 62.8% routed | runs 07, 12 |
| SLVT share | at most 32% of cells per level | slice 11.0%, top 8.7% (routed) | runs 12, 31 |
| Hold buffers | under 8% of cell area per level | slice 10.95%, top 3.67% (routed) | `check-cells` on runs 12 and 31 (slice open) |
| Cells | about 22,000 a slice, 16,000 top | 50,285 a slice (synthesis), 76,463 routed; top 47,255 (synthesis, commit ab65a48), 109,218 routed; size bars 66,000 and 48,000 | runs 12, 31 |
| Outline | strip about 5:1 | 1,141.9 by 227.6 um (5.0:1); slice 224.0 by 113.4 um | runs 23, 12 |
| Static IR drop | 0.8% slice, 1.2% top | slice 0.62% VDD, 0.66% VSS; top 2.56% VDD, 3.43% VSS by the own check at default activity (estimate) | run 12; `ir-fdp_top` on run 31 (top open) |
| DRC, LVS | clean | slice clean; top 14,477 deck markers on 529 of 2,645 windows, 103,986 router markers, LVS 4,083 shorts and no open | runs 12, 31 (top open) |
| a1 ECO | within 2% of instances per level | not started | open |

## RTL freeze

The RTL is frozen at commit 311a531 (the slice's RTL has not changed since
commit aeab72a). From then on an RTL change needs a reason from a sign-off
report, a review or a failing test, and its commit states it. One change
has been made since: commit ab65a48 merges each side's completion buses in a
module that synthesis keeps, because the top's trial global route overflowed
where both buses of a side ran to a four-input OR at the centre (run 25).

## Closed and open

Closed: the specification and interface, the design review table with both
reviews, the two Murphi models (`make model`), the RTL of every unit, the
self-checking bench (12 runs, passing, with coverage and mutants passing at
both levels), the constraints of both levels in both modes, synthesis,
floorplan, macro placement, power grid, scan and placement of both levels
from committed scripts, and the top's register stages on its long paths (run
06). The slice is built from RTL to GDS and its views by `make route`: scan
chains by location, clock tree with its SRAMs on the register tree and hold
repair, global and detailed route with no marker, fill, final database and
GDS. Its full sign-off run (runs 12 and 30) passes the RTL comparison,
equivalence, DRC, LVS, crossings, routing, the power grid, static IR drop,
clock slew, the constraints, bench, coverage, mutants and the gate-level
runs. The top is routed to GDS by `make top` (runs 29 and 31), and on it the
sign-off command passes the gate-level runs, equivalence, the RTL
comparison, structure, crossings, placement, the grid, the macros and the
corners (run 30), and the DRC deck's comparison of the GDS with the
database (run 31). Its cell mix is met (`check-cells-fdp_top`), and the
scan shift simulation passes through all 20 chains of the routed top and
slices (runs 30 and 31).
The own four-state simulation passes on the RTL of commit 311a531
(`runs/own_checks.rst`).

Open, at the slice (every item is a row of `signoff/pending`): setup at SS
(-62.5 ps on the reset fan-out to the counters' clock-gate enables and on
the completion buffer's select into `cpl_data`); hold at FF (-4.3 ps on five
paths into the data macros); 97 data pins over 90 ps at SS; port skew of 80
ps at ingress entry 0; clock skew of 132.6 ps; and hold buffers at 10.95% of
the cell area, after hold repair with a 20 ps margin. At the top (run 31, with the routing check of run 30): the detailed
route, cut after one round with 103,986 markers, most of them in the north
corridor beside the centre, where the DRC deck finds its 14,477 markers on
a fifth of the die and the routing check found 96,422 markers and 18,936
shorts on run 29's route; LVS, with 4,083 shorts on run 31's route; the power and IR checks, which the
command cannot run at this top, and the own IR check's 2.56% on VDD and 3.43% on VSS, an estimate at OpenSTA's default activity; setup at SS
(-435.6 ps on one scan hop from S3's configuration stage to the APB master,
and -284.1 ps on the ingress and completion corridors, whose repeaters were
sized at placement); hold (-85.4 ps at SS and -59.8 ps at FF in the
packer, whose spare registers' gated clock arrives 247 ps after its skid
registers'); output setup at `mreq_valid` (-28.5 ps); 25,693 pins over the
slew limit at SS; clock slew at five pins (223.5 ps); global route overflow
on M3 (1,040); port skew (87.1 ps) and the register tree's arrival spread
(198.4 ps at the top and across the hierarchy in run 31); placement
regions that hold the centre units inside the centre region (design review
R14 and R15; a first region diverged in global placement, run 23); and the
a1 ECO. A repair of
the whole top on global route parasitics was too slow to finish (run 30,
section 5). The cell counts are about twice the plan's estimates, because
the 512-bit buses are registered at every boundary (runs 01 and 06); the
outline was enlarged to suit while keeping the strip near 5:1.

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
| `make route` | The slice through scan chains, clock tree, global and detailed route, fill, final database, GDS and its views from the final database (about 2.5 hours on eight threads in run 12, 86 minutes of it in detailed route) |
| `make top` | `make route`, then the top through scan chains, clock tree, global and detailed route (one round), fill, final database and GDS on the routed slice's views (about 80 minutes on ten threads after placement in run 29) |
| `make signoff` | `make top`, then the sign-off command on both levels and the own checks; fails at the end if any of them failed |
| `make model` | The two Murphi models and their counterexample switches (outside CI) |
| `make own-checks` | The project's own checks on the final views: four-state reset simulation, SLVT and hold-buffer share, scan shift through every chain, clock skew and flat timing across the levels, and the top's power and IR drop (`make fourstate`, `check-cells`, `scan-shift`, `skew-LEVEL`, `flat-timing` and `ir-LEVEL` run one each) |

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
1,247 s (20.8 minutes) and passed. The default split on 15 idle cores has
not been timed.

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
