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

![fdp_top after placement: four slices in a row, egress buffer in the centre, corridors north and south](runs/fdp_top_place.png)

## Status

The design is **not signed off**. The RTL, the testbench, the model checks,
the constraints and the flow through placement exist at full size, and both
levels are placed within the clock period. The slice has scan chains, a clock
tree and a global route from committed scripts; its detailed route, GDS, the
full sign-off runs, the top's clock tree and routing, and the a1 ECO do not
exist yet. Bench and mutant figures come from a run of `.ci/run` on a fresh
clone of commit 1b780f8, which passed in 42 minutes. The top's placement
figures come from `make place` stages at 6b504a6 (run 06), the slice's from
run 07 (a84e65a) and its clock tree and routes from runs 08 and 09.
`runs/runs.rst` lists every run with its record.

Targets against measured results:

| Target | Required | Measured | Source |
|---|---|---|---|
| Requests on `mreq_` in the workload | at least 950 per 1,000 cycles | 1,000 | bench run `workload` |
| Ingress slot to `mreq_` | at most 10 cycles | 10 | bench run `latency` |
| One slice alone | stated | 766 requests, 281 read completions per 1,000 cycles | bench run `one_slice` |
| Bench and coverage | 12 runs pass; 90% lines and branches | all pass; coverage passes at both levels | `signoff run --only bench,coverage` |
| Mutants | 26 of 30 and 14 of 20 | top 29 and 17, slice 27 and 17 | `signoff run --only mutants` |
| Core clock, slice | 1.0 GHz at SS with OCV | +5.3 ps after placement (ideal clock, TNS 0); -47.1 ps after the clock tree; -416.1 ps, TNS -567.8 ns at global route | runs 07, 08, 09 (open) |
| Core clock, top | 1.0 GHz at SS with OCV | +16.4 ps after placement (ideal clock, TNS 0) | run 06 |
| Hold at FF | met with 5 ps uncertainty | slice +5.4 ps after its clock tree; -37.6 ps at global route | runs 08, 09 (open) |
| Skew 100 ps, clock slew 60 ps | met | not measured across the hierarchy (no top clock tree) | open |
| Max transition on data nets | 90 ps | slice 0 misses after placement | run 07 |
| Slice utilization | 54% | 52.9% placed, 57.3% after the clock tree | runs 07, 08 |
| SLVT share | at most 32% of cells per level | slice 14.5% (clock tree), top 7.5% (placed) | runs 08, 06 |
| Hold buffers | under 8% of cell area per level | slice 3.25% (clock tree) | `own_checks.rst` |
| Cells | about 22,000 a slice, 16,000 top | 46,389 a slice, 46,437 top (synthesis); size bars 66,000 and 48,000 | runs 01, 06 |
| Outline | strip about 5:1 | 1,047.9 by 211.1 um; slice 224.0 by 113.4 um | runs 04, 06 |
| Static IR drop | 0.8% slice, 1.2% top | not measured | open |
| DRC, LVS, antennas | clean | not run | open |
| a1 ECO | within 2% of instances per level | not started | open |

## Closed and open

Closed: the specification and interface, the design review table with both
reviews, the two Murphi models (`make model`), the RTL of every unit, the
self-checking bench (12 runs, passing, with coverage and mutants passing at
both levels), the constraints of both levels in both modes (`signoff run
--early` passes on each), synthesis, floorplan, macro placement, power grid,
scan flop swap and placement of both levels from committed scripts with
slack met at SS, and the top's register stages on its long paths (run 06).
The slice's scan chains (four of 3,119 flops), its clock tree with hold
repair at SS and FF, and its global route run from committed scripts. The
project's own checks exist (`make own-checks`): the four-state reset
simulation passes on the RTL, and the scan shift simulation passes on the
slice's stitched netlist (`runs/own_checks.rst`).

Open: the slice's timing after its clock tree (-47.1 ps, ingress enables
straight from ports into clock gates) and at global route (-416.1 ps, TNS
-567.8 ns), which comes from the per-source counters' release path through
their congested corner and needs a register on the release at the counters;
its detailed route, which stopped at the permission macro's pins because the
pins of three macros lay 24 nm off the M4 track grid (run 09; the macro
placement now raises each SRAM onto the tracks, and the slice has not been
rebuilt with it); the slice's GDS and final views; the top's congestion, since
its trial global route leaves 163,084 overflows in the north corridor and the
centre (run 06), and its scan stitching, clock tree and routing; flat timing
and skew across the hierarchy; the full `signoff run` at both levels and
`signoff/pending`; RTL freeze; and the a1 ECO. The cell counts are about twice
the plan's estimates, because the 512-bit buses are registered at every
boundary (runs 01 and 06); the outline was enlarged to suit while keeping the
strip near 5:1.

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
| `make route` | The slice through scan chains, clock tree, global and detailed route, fill, final database, GDS and its views from the final database (stops today at the detailed route, run 09) |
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
