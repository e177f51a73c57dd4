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

The figures come from r19, unless a row names another run. r19 built the
engine again from synthesis at the flow inputs of commit `d4a7e4a` (`make
engine-final`) on the slice of r18, whose stages did not run again, and ran
each level's whole sign-off run with `--record` and `make signoff-scripts
CHECK_STAGE=final`. r19 changed only the engine's constraints, and its routed
engine equals r18's, which was built from an empty `build/` at the flow inputs
of commit `196d12f`. The slice's layout and figures equal r15's. r16 is
release 1.0, `signoff run --release` at both levels on r15's build at commit
`3f0c2d9`, before the changes of r18 and r19.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice, routed and extracted: setup at SS, hold at FF | not negative | +53.4 ps, +14.9 ps | r19 |
| Engine top, routed and extracted: setup at SS, hold at FF | not negative | +8.0 ps, +4.5 ps | r19 |
| Shift mode, setup at SS, `scan_en` free: slice / engine | not negative | +2,578.2 / +549.9 ps (engine: `core_rst_n` assertion bound) | r19 |
| Flat timing over both levels, func mode: setup at SS / TT / FF | not negative | +12.5 / +124.7 / +184.9 ps | r19, `make signoff-scripts` |
| Flat timing, hold at SS / TT / FF, both modes | not negative | +25.1 / +11.8 / +4.5 ps | r19 |
| Reset assertion, flat at SS: `core_rst_n` to each gated stream output; `lite_rst_n` to each AXI4-Lite ready and valid pin | at most 943 ps, the stream outputs with their budget; at most 943 ps at the pin | slack +18.8 ps (`nf_tvalid`) to +98.7 ps; arrival 394.6 to 472.7 ps, all eight timed | r19, `flat_timing` |
| Every engine output but the forwarded clock, flat, both modes at SS / TT / FF: a clocked setup and hold path | timed, not negative | 123 outputs timed in all six sessions (`axil_bresp[0]` and `axil_rresp[0]` are tied low); AXI4-Lite ready and valid: setup +713.1 ps at SS, hold +32.9 ps at FF | r19, `flat_timing` |
| Flat, `scan_en` to all 55,413 SE pins at SS: setup, hold, slew | not negative, at most 320 ps | +2,077.2 ps, +227.6 ps, 61.8 ps | r19 |
| core_clk insertion, pin to flop, flat at SS | at most 595 ps | 459.3 to 506.5 ps (SRAM clock pins to 507.0 ps) | r19 |
| lite_clk insertion, flat at SS | at most 714 ps | 469.0 to 473.8 ps | r19 |
| Skew per domain over every flop of both levels, flat | at most 100 ps | core 47.2 ps at SS, 56.5 ps at FF; lite 4.8 ps | r19 |
| Static IR drop on VDD, slice / top grid | 1.0% / 2.0% | 0.38% / 0.87% (estimates) | r19 |
| Slice SIGNOFF | PASS | **PASS** (28 checks) | r19 |
| Engine SIGNOFF | PASS | **PASS** (29 checks) | r19 |
| Release bars, `signoff run --release`: slice / engine | PASS, nothing open | **PASS** (29 checks) / **PASS** (30 checks) on r15's build; not run on r18's or r19's | r16, release 1.0 |
| First product, F0 to the sort network | at most 6 cycles | 5 in all 48 probes | bench `test=probe` |
| Lane rate over the saturated window | at least 1.0 | 1.000 | bench `test=workload` |
| Next-frontier rate, in a level and after a stall | one beat per cycle | 1.000 (`FIGURE nf_rate`) | bench `test=workload`, r19 |
| Cells after synthesis, slice / top | estimate 26,000 / 16,000, corrected plan about 37,500 (LANES = 3) / about 30,000 | 37,549 / 29,959 | r19 |
| Die area, slice / engine | at most 16,750 / 160,200 um2 | 16,724.3 um2 (132.354 x 126.360 um) / 160,117.4 um2 (565.866 x 282.960 um) | r19, `goals` |
| Engine outline | 2:1, channels at most 12 um | 565.9 x 283.0 um, channels 11.934 um | r19, `check_engine_floorplan` |
| Scan shift through every chain, final netlists | every bit | slice 4 chains, engine 16 chains (55,413 scan flops), PASS | r19, `check-scan-slice`, `check-scan-engine` |
| SLVT share | at most 35% of cells | 4.4% slice, 7.7% top, 4.7% engine with slices | r19, `check_vt_mix` |
| 256x64 macro instances | none | none | r19, `check-no-256x64` |
| Mutants caught, all / control logic | at least 85% / 70% | engine 90% (27 of 30) / 100% (20 of 20); slice configuration 96.7% (29 of 30) / 95% (19 of 20) | r19 |
| Coverage, lines and branches | at least 90% | 100% at both levels, no exclusion: engine 888 of 888 lines, 391 of 391 branches; slice 543 of 543, 228 of 228 | r19 |
| Power at TT (workload activity) | record only | slice 67.7 mW, engine 556.5 mW (estimates) | r19 |

Figures marked as estimates rest on the kit's fakeram views, which are
characterized at one typical point. How the flat figures and cell counts are
read is in `doc/notes.rst`, and the chip-level figures (pins, clock arrival at
every corner, budgets, resets, grid and power) are in `doc/integration.rst`.

## Status

Both levels are **signed off** on the build of r19
(`runs/r19_axil_port_paths.rst`): `SIGNOFF PASS spmv_slice: 28 passed` and
`SIGNOFF PASS spmv_engine: 29 passed`, the die-area goals included, with
`signoff/pending` empty, and `signoff-scripts: PASS` on the same netlists. r19
ran the targets that `make signoff` chains one at a time, at the pinned 12
threads; its engine layout is that of r18, built from an empty `build/`. The
RTL changed after release 1.0 for one failing test (the AXI4-Lite port in a
core reset, `doc/notes.rst`), the engine's reset constraints reach through the
synchronizers, and the engine's hold-fix stage also mends slew (r18). The
reset of the AXI4-Lite ready and valid outputs is timed at their pins by the
flat timing script, and the clocked paths to them against their budget by the
sign-off and the flat timing (r19).

**Release 1.0 is commit `3f0c2d9`** (`runs/r16_release.rst`). Its release runs
and `make handoff` were made on r15's build. No release run has been made on
the build of r18 or r19, so release 1.0 does not have these changes.

## Open items

- Hold-fix routing: in r18 the engine's `hold_fix` stage routed its 32 hold
  cells and one slew buffer with no marker left. Its three router iterations
  left one M2 marker in r15's build, and six cleared it then. The limit is
  unchanged.
- Slice hold buffers: the slice's clock stage still repairs scan links to
  20 ps, 5,562 hold buffers in r15 and r18. The engine's split margins (r14)
  would apply there too.
- Worst hold: the engine's +4.5 ps at FF is a scan link in the spine, repaired
  to 10 ps on estimated wires (r14, r18).
- Reset bound on the AXI4-Lite outputs: the sign-off timing leaves the paths
  from `lite_rst_n` to the AXI4-Lite ready and valid pins out of setup, since
  a bound at the ports would count in their 850 ps budget and none may exceed
  943 ps. `scripts/flat_timing` times their arrival at the pins against 943 ps
  instead (r19). The bound from `core_rst_n` also covers paths into the D
  inputs of flops that the reset pipeline clears a cycle later; it
  over-constrains them, and they meet it.
- Mutants: in the engine's draw, mutant 15 (a row-index SRAM enable held on)
  survives, because the `design` check refuses a bench that reaches inside the
  design (r10). Mutants 0 and 7 are equivalent by reasoning (r06). Mutant 13
  is caught since the next-frontier rate is specified and checked (r14). In
  the slice configuration's draw, mutant 4 (frontier ID bit 30 lost) is caught
  since r17, and mutants 10 (a row-index bit that the fetch never reads) and
  107 (the `test_mode` gate of an accumulator SRAM enable) survive, because no
  port shows them under the interface note (r17, r18).
- `make engine-ir` reads a slice power file that only the placed slice views
  write, so it fails on the routed views. It is not part of `make signoff`.
- No `signoff run --release` and no `make handoff` were run on the build of
  r18 or r19.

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
| `make integration-clocks CHECK_STAGE=final` | the early and late `core_clk` and `lite_clk` arrival at every register and SRAM clock pin of both levels and the `lite_clk_out` edges, flat at SS, TT and FF, for `doc/integration.rst` (`scripts/integration_clocks.py`; it judges nothing) |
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
