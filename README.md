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

![fdp_top after global placement: four slices in a row, egress buffer in the centre, corridors north and south](runs/fdp_top_global_place.png)

## Status

The design is **not signed off**. The RTL, the testbench, the model checks, the
constraints and the flow through placement exist at full size; clock trees,
routing, GDS, the full sign-off run and the a1 ECO do not yet. The bench and
mutant figures come from commit 0a1652c. The slice's placement figures come from
`make place` at commit 40606a7 (run 05); the top's from its global placement
on the same RTL (run 04). `runs/runs.rst` lists each run with its record.

Targets against measured results:

| Target | Required | Measured | Source |
|---|---|---|---|
| Requests on `mreq_` in the workload | at least 950 per 1,000 cycles | 1,000 | bench run `workload` |
| Ingress slot to `mreq_` | at most 10 cycles | 10 | bench run `latency` |
| One slice alone | stated | 766 requests, 281 read completions per 1,000 cycles | bench run `one_slice` |
| Bench and coverage | 12 runs pass; 90% lines and branches | all pass; coverage passes at both levels | `signoff run --only bench,coverage` |
| Mutants | 26 of 30 and 14 of 20 | top 29 and 17, slice 27 and 17 | `signoff run --only mutants` |
| Core clock, slice | 1.0 GHz at SS with OCV | +5.3 ps after placement, ideal clock (TNS 0) | run 05 |
| Core clock, top | 1.0 GHz at SS with OCV | -598 ps, TNS -33.2 ns after global placement | run 04 (open) |
| Hold at FF, skew 100 ps, clock slew 60 ps | met | not measured (no clock tree yet) | open |
| Max transition on data nets | 90 ps | 18 output ports over at the placed slice | run 05 (open) |
| Slice utilization | 54% | 52.8%; global-route overflow 1 | run 05 |
| SLVT share | at most 32% of cells per level | slice 15.4% (placed), top 17.9% (synthesis) | runs 05, 04 |
| Cells | about 22,000 a slice, 16,000 top | 46,389 a slice, 44,415 top (synthesis) | runs 03, 04 |
| Outline | strip about 5:1 | 1,047.9 by 211.1 um; slice 224.0 by 113.4 um | run 04 |
| Static IR drop | 0.8% slice, 1.2% top | not measured | open |
| DRC, LVS, antennas | clean | not run | open |
| a1 ECO | within 2% of instances per level | not started | open |

## Closed and open

Closed: the specification and interface, the design review table with both
reviews, the two Murphi models (`make model`), the RTL of every unit, the
self-checking bench (12 runs, passing, with coverage and mutants passing at
both levels), the constraints of both levels in both modes (`signoff run
--early` passes on each), and synthesis, floorplan, macro placement, power
grid, scan flop swap and placement of the slice from committed scripts, with
the top through global placement.

Open: the top's placed timing (run 04: the egress output path behind
`tx_ready`, the egress buffer's read data, and the configuration and counter
paths from the west strip to the far slices need register stages in the RTL),
the slice's output-port slews (run 05), legalized
placement of the top, scan chain stitching, clock trees, routing, GDS, the
slices' final views, flat timing, the full `signoff run` at both levels, the
project's own checks for skew, utilization, channels, SLVT and hold buffers,
the four-state reset simulation, the scan shift simulation, RTL freeze, and
the a1 ECO. The cell counts are about twice the plan's estimates, because the
512-bit buses are registered at every boundary (runs 01 and 04); the outline
was enlarged to suit while keeping the strip near 5:1. No full sign-off run
has been made yet, so `signoff/pending` holds no rows.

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
| `make place` | Both levels from RTL through placement, with cell counts, timing reports and pictures under `build/` (one command rebuilds every result) |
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
