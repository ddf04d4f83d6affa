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

![fdp_top after placement: four slices in a row, the egress buffer and the centre logic between S1 and S2, corridors north and south](runs/fdp_top_place_centre.png)

## Status

The design is **not signed off**. The RTL, the testbench, the model checks,
the constraints and the flow exist at full size. The slice is routed to GDS
from committed scripts and has had its first full sign-off run (run 11, commit
3817802 with the fill fix of the next commit): 21 checks pass, DRC and LVS
among them, and seven fail; the gate-level runs have passed since, and the
other six stand in `signoff/pending`. The top is
placed within the clock period on a 200 um centre region (run 20, commit
185b4a6) but not yet routable, its scan chains are stitched (run 21), and a
first clock tree on the routed slice's views ends at -60.2 ps and +7.7 ps of
hold (run 22); its routing and sign-off run, and the a1 ECO, do not exist
yet. Bench and mutant figures come from sign-off runs on the testbench of commit 2167795.
`runs/runs.rst` lists every run with its record.

Targets against measured results:

| Target | Required | Measured | Source |
|---|---|---|---|
| Requests on `mreq_` in the workload | at least 950 per 1,000 cycles | 1,000 | bench run `workload` |
| Ingress slot to `mreq_` | at most 10 cycles | 10 | bench run `latency` |
| One slice alone | stated | 766 requests, 281 read completions per 1,000 cycles | bench run `one_slice` |
| Bench and coverage | 12 runs pass; 90% lines and branches | all pass; slice 98.9% and 98.8%, top 99.0% and 98.2% | `signoff run --only bench,coverage` |
| Mutants | 26 of 30 and 14 of 20 | top 29 and 16, slice 28 and 18 | `signoff run --only mutants` |
| Core clock, slice | 1.0 GHz at SS with OCV | -89.7 ps, TNS -1.275 ns on extracted parasitics; -58.4 ps at global route with the clock balance | runs 11, 11b (open) |
| Core clock, top | 1.0 GHz at SS with OCV | +15.7 ps after placement (ideal clock, TNS 0); -60.2 ps, TNS -4.62 ns after its first clock tree | runs 20, 22 (open) |
| Hold at FF | met with 5 ps uncertainty | slice -10.5 ps on 10 scan paths | run 11 (open) |
| Skew 100 ps | across the hierarchy | slice alone 104.4 ps; not measured across the hierarchy | `skew-fdp_slice` (open) |
| Clock slew 60 ps at TT | met | slice 117.6 ps on 21 registers | run 11 (open) |
| Max transition on data nets | 90 ps | slice 329 pins over at SS, worst 190.8 ps | run 11 (open) |
| Slice utilization | 54% | 52.9% placed (run 07 outline), 58.2% routed | runs 07, 11 |
| SLVT share | at most 32% of cells per level | slice 12.1% (routed), top 7.5% (placed, run 06) | runs 11, 06 |
| Hold buffers | under 8% of cell area per level | slice 3.42% (routed) | `own_checks.rst` |
| Cells | about 22,000 a slice, 16,000 top | 50,868 a slice, 46,437 top (synthesis); size bars 66,000 and 48,000 | runs 11, 06 |
| Outline | strip about 5:1 | 1,141.9 by 211.1 um (5.4:1); slice 224.0 by 113.4 um | run 20 |
| Static IR drop | 0.8% slice, 1.2% top | slice 1.26% VDD, 1.31% VSS | run 11 (open) |
| DRC, LVS | clean | slice clean | run 11 |
| a1 ECO | within 2% of instances per level | not started | open |

## Closed and open

Closed: the specification and interface, the design review table with both
reviews, the two Murphi models (`make model`), the RTL of every unit, the
self-checking bench (12 runs, passing, with coverage and mutants passing at
both levels), the constraints of both levels in both modes, synthesis,
floorplan, macro placement, power grid, scan and placement of both levels
from committed scripts, and the top's register stages on its long paths (run
06). The slice is built from RTL to GDS and its views by `make route`: scan
chains by location, clock tree with hold repair, global and detailed route
with no marker, fill, final database and GDS. Its full sign-off run passes
DRC, LVS, equivalence, crossings, routing, the power grid, the constraints,
bench, coverage and mutants, and the gate-level runs pass on its netlists
since the bench takes power-on as a core reset. The own scan shift simulation passes through the
routed slice's four chains, and its cell mix meets the SLVT and hold-buffer
targets (`runs/own_checks.rst`).

Open, at the slice (every item is a row of `signoff/pending`): setup at SS
(-89.7 ps, the stage-2 registers behind their clock gate are clocked about
117 ps early; `flow/clock_balance.tcl`, now part of the clock tree stage,
brings global route to -58.4 ps, run 11b, whose detailed route had not
finished); hold on 10 scan paths (-10.5 ps at FF); data and clock slews; the
clock skew of 104.4 ps; static IR drop of 1.26% against 0.8%, which needs
denser straps over the check tables; and the RTL
comparison of the completion buffer, whose pointers can read past its
five-entry arrays in unreachable states. At the top: its congestion (122,079
overflows in a five-round trial global route of run 20, against 163,084 in
run 06, now mostly over the slices' pin rows, where only M7 is open to the
top), its clock tree (run 22 leaves the egress macros' clock pins 540 ps
after the earliest register, and 4,286 slew violators), routing, GDS and sign-off run; placement regions that hold the centre units inside the wider centre region (design review R14 and R15); flat timing and skew across the hierarchy; RTL
freeze; and the a1 ECO. The cell counts are about twice the plan's estimates,
because the 512-bit buses are registered at every boundary (runs 01 and 06);
the outline was enlarged to suit while keeping the strip near 5:1.

## Tools

The project needs the machine's `signoff` command (the sign-off of record:
only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog and KLayout. `make model` also needs rumur (Debian package
`rumur`) and a C compiler.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the slice through global placement with its constraint checks, `signoff run --early` on both levels, and the floorplan and scan target check |
| `make place` | Both levels from RTL through placement, with cell counts, timing reports and pictures under `build/` |
| `make route` | The slice through scan chains, clock tree, global and detailed route, fill, final database, GDS and its views from the final database (about 3 hours on eight threads) |
| `make model` | The two Murphi models and their counterexample switches (outside CI) |
| `make own-checks` | The project's own checks on the final views: four-state reset simulation, SLVT and hold-buffer share, scan shift through every chain, clock skew and flat timing across the levels (`make fourstate`, `check-cells`, `scan-shift`, `skew-LEVEL` and `flat-timing` run one each) |

`.ci/run` installs what it needs and calls `make ci`. Results go to `build/`,
which is not part of the repository.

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
