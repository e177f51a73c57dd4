# Macon-SPMV

Macon-SPMV is the sparse-matrix, sparse-vector BFS engine of the graph analytics
accelerator, on ASAP7 at 1.06 GHz (943 ps). One engine holds a 4,096-row tile of
the adjacency matrix in eight hardened `spmv_slice` partitions with ten SRAM macros
each, under the top level `spmv_engine`. Each BFS level, the sorted frontier
streams in on a 64-bit AXI4-Stream port, every slice expands it against its rows,
and the sorted next frontier with the lowest parent of every new vertex streams
out. Tiles load over a 256-bit AXI4-Stream port, and control and status sit behind
AXI4-Lite on a divided clock.

![Routed spmv_engine](runs/spmv_engine_final.png)

## Targets and results

The figures come from the engine's run r13 and the slice's run r10, at commit
`9e0d3e4`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice, routed and extracted: setup at SS, hold at FF | not negative | +54.2 ps, +15.5 ps | r10 |
| Engine top, routed and extracted: setup at SS, hold at FF | not negative | +17.6 ps (after a 3-cell ECO), +12.5 ps | r13 |
| Flat timing over both levels, func mode: setup at SS / TT / FF | not negative | +17.6 / +129.6 / +169.2 ps | r13, `make signoff-scripts` |
| Flat timing, hold at SS / TT / FF, both modes | not negative | +27.3 / +22.9 / +12.5 ps | r13 |
| core_clk insertion, pin to flop, flat at SS | at most 595 ps | 478.2 to 551.6 ps (SRAM clock pins to 548.2 ps) | r13 |
| lite_clk insertion, flat at SS | at most 714 ps | 506.3 to 513.5 ps | r13 |
| Skew per domain over every flop of both levels, flat at SS | at most 100 ps | core 73.4 ps, lite 7.2 ps (core 70.8 ps at FF) | r13 |
| Static IR drop on VDD, slice / top grid | 1.0% / 2.0% | 0.38% / 0.87% (estimates) | r10 / r13 |
| Slice SIGNOFF | PASS | **PASS** (27 checks) | r10 |
| Engine SIGNOFF | PASS | **PASS** (29 checks) | r13 |
| First product, F0 to the sort network | at most 6 cycles | 5 in all 48 probes | bench `test=probe` |
| Lane rate over the saturated window | at least 1.0 | 1.000 | bench `test=workload` |
| Next-frontier rate, in a level and after a stall | one beat per cycle | 1.000 (`FIGURE nf_rate`) | bench `test=workload`, r14 |
| Cells after synthesis, slice / top | estimate 26,000 / 16,000, corrected plan about 37,500 (LANES = 3) / about 30,000 | 37,549 / 30,006 | r10 / r13 |
| Die area, slice / engine | at most 16,750 / 160,200 um2 | 16,724.3 um2 (132.354 x 126.360 um) / 160,117.4 um2 (565.866 x 282.960 um) | r10 / r13 |
| Engine outline | 2:1, channels at most 12 um | 565.9 x 283.0 um, channels 11.934 um | r13, `check_engine_floorplan` |
| Scan shift through every chain, final netlists | every bit | slice 4 chains, engine 16 chains (55,413 scan flops), PASS | r13, `check-scan-slice`, `check-scan-engine` |
| SLVT share | at most 35% of cells | 4.4% slice, 6.8% top, 4.6% engine with slices | r13, `check_vt_mix` |
| 256x64 macro instances | none | none | r13, `check-no-256x64` |
| Mutants caught, all / control logic | at least 85% / 70% | engine 90% (27 of 30) / 100% (20 of 20); slice configuration 93.3% / 95% | engine r14 (`--only lock,design,bench,mutants`), slice r10 |
| Coverage, lines and branches | at least 90% | 100% at both levels, no exclusion: engine 888 of 888 lines, 391 of 391 branches; slice 543 of 543, 228 of 228 | engine r13, slice r10 whole runs |
| Power at TT (workload activity) | record only | slice 67.7 mW, engine 556.7 mW (estimates) | r10 / r13 |

Figures marked as estimates rest on the kit's fakeram views, which are
characterized at one typical point. How the flat figures and cell counts are
read is in `doc/notes.rst`, and the chip-level figures (pins, clock arrival at
every corner, budgets, resets, grid and power) are in `doc/integration.rst`.

## Status

The design is **not signed off at this commit**. The last whole runs that
passed, `SIGNOFF PASS spmv_engine: 29 passed` (r13) and the slice's (r10),
judged layouts that the current scripts no longer build: r13 was routed at 8
and 14 threads, and its slice views carried a driving cell that the view
constraints were meant to leave out. The table above gives their figures.
The scripts now pin the thread count and carry the fixes of r14, and their
first clean build (`make signoff` from a fresh clone, r15) has not been
recorded yet. The RTL is frozen at commit `fd526e0`. An RTL change now needs a
reason from a report, a review or a failing test (`doc/notes.rst`).

## Open items

- Clean build: no `make signoff` from a fresh clone at the pinned thread count
  (12) has been recorded, so no figure above comes from the current scripts.
- Release 1.0 has not been made, and no `signoff run --release` has been run.
- Scan enable: flat timing of r13 in shift mode read -1,067.9 ps at SS from
  `scan_en` to the slices' SE pins, through a chain of 51 repeaters. Each
  level's scan stage now builds a tree instead (r14); the tree has not yet
  been judged on an extracted layout.
- `nf_tready` hold: in r13, 23 paths from `nf_tready` kept 20.9 to 24.7 ps at
  FF at the engine level, under the `hold_fix` stage's 25 ps. The stage now
  tries a BUFx2 first and falls back to the endpoints (r14); its effect on the
  clean build is not yet known.
- Mutants: mutant 15 (a row-index SRAM enable held on) survives, because the
  `design` check refuses a bench that reaches inside the design (r10).
  Mutants 0 and 7 are equivalent by reasoning (r06). Mutant 13 is caught since
  the next-frontier rate is specified and checked (r14).
- Integration notes: `doc/integration.rst` gives r13's figures, which the clean
  build will replace.

Closed in r14 at their causes, to be confirmed by the clean build: detailed
routing's last shorts (clock nets now start on M4; 0 markers in the router's
fifth iteration on r13's clock database, 11.8 GB peak), the clock stage's
2,833 hold buffers (scan links repaired to 10 ps, 734 buffers on the same
database), the untimed scan enable (free in sign-off's shift mode), and the
thread count.

## Tools

The project needs the `signoff` command on this machine, which is the sign-off of
both levels, and OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3, and
ImageMagick's `convert` for `make pictures`. Nothing else is fetched.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls after installing what it needs: specification lock, design, bench, mutants and coverage at the engine, the bench and coverage on the slice configuration, the generated cases against `tests/cases`, the four-state reset check, the slice flow through global placement with its floorplan and scan checks, engine synthesis, and early sign-off of both levels, in two lanes side by side (the function checks, and the flow) |
| `make kit` | run-time copy of the ASAP7 platform under `build/kit`, without the withdrawn 256x64 macro |
| `make slice-place`, `make engine-place` | synthesis, floorplan, power grid and placement of each level |
| `make slice-final`, `make engine-final` | scan chains, clock tree, routing, fill, GDS and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) of each level. The engine is built on the routed slice's views, and its route-fix and hold-fix stages run before the ECO (r12, r13) |
| `make handoff` | builds both levels and collects GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and the SDC of each mode into `build/handoff`, with a manifest of size, checksum and commit |
| `make unit-cells` | cells by unit from a hierarchical synthesis (`scripts/unit_cells.sh`) |
| `make signoff` | both levels to GDS at the pinned 12 threads, the `signoff` command on each (the slice's beside the engine's flow), then `make signoff-scripts CHECK_STAGE=final`; each stage's wall time and peak memory go to `build/stage_times.txt` |
| `make signoff-scripts` | the project's own checks of what `signoff` does not measure (flat timing, insertion and skew, outline and pin edges, Vt mix, scan shift, clock-path slew, no 256x64 instance, four-state reset) |
| `make pictures` | the routed layout pictures in `runs/`, rendered from each level's final database (`scripts/layout_picture.tcl`) and cut to 256 colours with ImageMagick; `PICTURE_LEVELS=spmv_engine:0.25` renders one level |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `tests/fourstate/run.sh` | four-state Icarus run: no control output of `spmv_engine` is unknown after reset |

`build/` is a working folder and is never committed.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, stream formats, registers and resets.
- `doc/integration.rst`: outline, pins, clock arrival, port budgets, resets, power grid and hand-off views for chip integration.
- `doc/notes.rst`: the RTL freeze, and how the flat figures and cell counts are read.
- `doc/design_review.rst`: the review findings and the test that covers each.
- `runs/`: the run table and a record of each run that decided something.
