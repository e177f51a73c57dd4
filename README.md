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

Both levels are **signed off** by the `signoff` command: the engine's whole
run (r13) ends `SIGNOFF PASS spmv_engine: 29 passed`, and the slice's whole
run (r10) passes. Both levels are routed to GDS with scan chains, clock trees
and hand-off views (slice r10, engine r13). The project's own scripts pass on the final netlists
of both levels: flat timing over the hierarchy (worst setup +17.6 ps at SS,
worst hold +12.5 ps at FF), skew, insertion, scan shift, the four-state
reset, outlines, the Vt mix and the 256x64 check. What is left open is listed
under open items, and each run's record is in `runs/`. The RTL is frozen (see
below).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice, routed and extracted: setup at SS, hold at FF | not negative | +54.2 ps, +15.5 ps | r10 |
| Engine top, routed and extracted: setup at SS, hold at FF | not negative | +17.6 ps (after a 3-cell ECO), +12.5 ps | r13 |
| Flat timing over both levels, func mode: setup at SS | not negative | +17.6 ps | r13, `make signoff-scripts` |
| Flat timing, func mode: setup at TT / FF | not negative | +129.6 / +169.2 ps | r13 |
| Flat timing, hold at SS / TT / FF, both modes | not negative | +27.3 / +22.9 / +12.5 ps (r12: -0.6 ps at SS on `scan_in[4]`) | r13 |
| core_clk insertion, pin to flop, flat at SS | at most 595 ps | 478.2 to 551.6 ps (SRAM clock pins to 548.2 ps) | r13 |
| lite_clk insertion, flat at SS | at most 714 ps | 506.3 to 513.5 ps | r13 |
| Skew per domain over every flop of both levels, flat at SS | at most 100 ps | core 73.4 ps, lite 7.2 ps (core 70.8 ps at FF) | r13 |
| Slice SIGNOFF | PASS | **PASS** (27 checks) | r10 |
| Engine SIGNOFF | PASS | **PASS** (29 checks) | r13 |
| First product, F0 to the sort network | at most 6 cycles | 5 in all 48 probes | bench `test=probe` |
| Lane rate over the saturated window | at least 1.0 | 1.000 | bench `test=workload` |
| Slice cells (estimate 26,000; locked ceiling 52,000) |  | 37,549 synthesized | r10 |
| Scan shift through every chain, final netlists | every bit | slice 4 chains, engine 16 chains (55,413 scan flops), PASS | r13, `check-scan-slice`, `check-scan-engine` |
| SLVT share | at most 35% of cells | 4.4% slice, 6.8% top, 4.6% engine with slices | r13, `check_vt_mix` |
| 256x64 macro instances | none | none | r09, `make check-256x64` |
| Engine outline | 2:1, channels at most 12 um | 565.9 x 283.0 um, channels 11.934 um | r03, `check_engine_floorplan` |
| Mutants caught, all / control logic | at least 85% / 70% | engine 86.7% (26 of 30) / 100% (20 of 20); slice configuration 93.3% / 95% | engine r13, slice r10 |
| Coverage, lines and branches | at least 90% | 100% at both levels, no exclusion: engine 888 of 888 lines, 391 of 391 branches; slice 543 of 543, 228 of 228 | engine r13, slice r10 whole runs |
| Slice power at TT (workload activity) | record only | 67.7 mW | r10 |

Figures that rest on the SRAM views are estimates, because the kit's fakeram
Liberty is characterized at one typical point. Flat figures use the late
arrival at every register clock pin and are read by `scripts/flat_timing.py`
on the netlists and parasitics of both whole signoff runs.

## RTL freeze

The RTL is frozen at commit `fd526e0` (the FIRST_CYCLES fix for overlapping
levels, 2026-12-24), the RTL from which both levels of r10 to r13 were built.
No report, review finding or failing test calls for an RTL change: the
engine's whole run (r13) passes the bench, gate simulation, `equiv`, `rtl`,
coverage and mutants, and the slice's (r10) passes its own. From here an RTL
change needs a reason from a report, a review or a failing test, and `make ci`
measures coverage at both levels (`signoff run --only ...,coverage`) on every
run.

## Open items

- Port hold margin: the `hold_fix` stage keeps 25 ps of hold at the engine
  level on the input ports' paths, because the ports' reference pin sits
  about 10 ps later at the engine level than flat (r13). One pin is left
  short: an HB1 in front of `_42657_/A1` on `nf_tready`'s path would take
  setup at SS through it to -7.8 ps, so 23 paths from `nf_tready` to the
  `nf_tdata` and `nf_tlast` registers keep 20.9 to 24.7 ps at FF at the
  engine level (flat hold at FF passes at +12.5 ps on a register path).
- Thread count: the router's results depend on the thread count. r12 and
  r13 were routed at `ENGINE_THREADS=8` (grid to routing) and 14 (route fix
  onward); the Makefile's default is 4, so a clean `make signoff` routes
  another layout than the recorded one. No clean build at one thread count
  has been run.
- Routing markers: detailed routing stops after six iterations (in r10 the
  later passes grew past 40 GB and were killed) and left two shorts in r12.
  The `route_fix` stage mended both (one VDD stack taken out, two nets routed
  again, with 19 other nets near them moved by the router, clock nets at the
  root among them), and the whole run's `routing` and `lvs` pass; the
  router's later passes within the machine's memory are not tried.
- Hold buffers: the r12 clock stage inserted 2,833 hold buffers on core_clk
  paths (5,045 endpoints under the 20 ps margin at FF, in the session with
  both corners), against 383 in r11 for 4,925 endpoints. The reason was not
  traced.
- Mutants: mutant 15 (a row-index SRAM enable held on) still survives. A
  checker bound to the macro models caught it, but the `design` check refuses
  a bench that reaches inside the design. Survivors 0, 7 and 13 are as in r06.
- Hold in the flow: with both corners in one session, OpenSTA gives the
  generated lite clocks the slow corner's latency at FF. The stages repair
  hold on core_clk paths there and on the lite clocks' paths in a session
  with FF alone (`flow/spmv_engine/hold.tcl`).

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
| `make slice-final`, `make engine-final` | scan chains, clock tree, routing, fill, GDS and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) of each level; at the engine a route-fix stage mends detailed routing's last markers and a hold-fix stage puts delay cells on input ports' short hold paths before the ECO; the engine is built on the routed slice's views |
| `make signoff` | both levels to GDS, the `signoff` command on each (slice first), then `make signoff-scripts CHECK_STAGE=final` |
| `make signoff-scripts` | the project's own checks of what `signoff` does not measure (flat timing, insertion and skew, outline and pin edges, Vt mix, scan shift, clock-path slew, no 256x64 instance, four-state reset) |
| `make pictures` | the routed layout pictures in `runs/`, rendered from each level's final database (`scripts/layout_picture.tcl`) and cut to 256 colours with ImageMagick; `PICTURE_LEVELS=spmv_engine:0.25` renders one level |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `tests/fourstate/run.sh` | four-state Icarus run: no control output of `spmv_engine` is unknown after reset |

`build/` is a working folder and is never committed.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, stream formats, registers and resets.
- `doc/design_review.rst`: the review findings and the test that covers each.
- `runs/`: the run table and a record of each run that decided something.
