# Macon-SPMV

Macon-SPMV is the sparse-matrix, sparse-vector BFS engine of the graph analytics
accelerator, on ASAP7 at 1.06 GHz (943 ps). One engine holds a 4,096-row tile of
the adjacency matrix in eight hardened `spmv_slice` partitions with ten SRAM macros
each, under the top level `spmv_engine`. Each BFS level, the sorted frontier
streams in on a 64-bit AXI4-Stream port, every slice expands it against its rows,
and the sorted next frontier with the lowest parent of every new vertex streams
out. Tiles load over a 256-bit AXI4-Stream port, and control and status sit behind
AXI4-Lite on a divided clock.

![Placed spmv_slice](runs/spmv_slice_place.png)

The design is **not signed off**. Both levels are placed on their floorplans, and
the slice is routed to GDS with its clock tree and scan chains (r04). The engine's
clock tree and routing, and a whole `signoff run` at each level, are the next
work.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk at SS, placed slice (ideal clock) | 943 ps, slack at least -47 ps at this stage | +117.7 ps, TNS 0 | r02 |
| core_clk at SS, placed engine top (ideal clock) | 943 ps, slack at least -47 ps at this stage | +15.6 ps, TNS 0 | r03 |
| First product, F0 to the sort network | at most 6 cycles | 5 in all 48 probes | bench `test=probe` |
| Lane rate over the saturated window | at least 1.0 | 1.000 | bench `test=workload` |
| Lane rate, level of new rows (record only) |  | 1.000 | bench `test=workload` |
| Slice cells (estimate 26,000; locked ceiling 52,000) |  | 37,630 synthesized at LANES = 3 | r01, r02 |
| Top cells (estimate 16,000; locked ceiling 32,000) |  | 30,006 synthesized, 32,689 placed with taps | r03 |
| Engine outline | 2:1, channels at most 12 um | 565.9 x 283.0 um, channels 11.934 um | r03 |
| Slice utilization at start | 53% | 53% on 132.4 x 126.4 um | r02 |
| SLVT share | at most 35% of cells | 6.0% slice, 8.1% top (placed) | r02, r03 |
| 256x64 macro instances | none | none | `make check-256x64` |
| Mutants caught, all / control logic | at least 85% / 70% | 76.7% (23 of 30) / 85% (17 of 20), listed in `signoff/pending` | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | not run yet | |
| Slice insertion delay at SS, port to flop | at most 250 ps inside a slice | 183 to 249 ps | r04 |
| Slice skew at SS | at most 100 ps | 66 ps | r04 |
| Slice routed, extracted: setup at SS, hold at FF | not negative | +26.1 ps, +1.4 ps | r04 |
| Slice routing | no overflow, no marker | 0 and 0 | r04 |
| Flat insertion and skew over both levels, IR drop, DRC, LVS | see the specification | not measured yet (the engine has no clock tree or routing) | |

Figures that rest on the SRAM views are estimates, because the kit's fakeram
Liberty is characterized at one typical point.

## Tools

The project needs the `signoff` command on this machine, which is the sign-off of
both levels, and OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3. Nothing else is
fetched.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls after installing what it needs: specification lock, design, bench and mutants at the engine, the bench on the slice configuration, the generated cases against `tests/cases`, the four-state reset check, the slice flow through global placement with its floorplan and scan checks, engine synthesis, and early sign-off of both levels |
| `make kit` | run-time copy of the ASAP7 platform under `build/kit`, without the withdrawn 256x64 macro |
| `make slice-place`, `make engine-place` | synthesis, floorplan, power grid and placement of each level |
| `make slice-route slice-gds slice-views` | the slice's scan chains, clock tree, routing, fill, GDS and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff-scripts` | the project's own checks of what `signoff` does not measure (flat timing, insertion and skew, outline and pin edges, Vt mix, scan shift, clock-path slew, no 256x64 instance, four-state reset) |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `tests/fourstate/run.sh` | four-state Icarus run: no control output of `spmv_engine` is unknown after reset |

`build/` is a working folder and is never committed.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, stream formats, registers and resets.
- `doc/design_review.rst`: the review findings and the test that covers each.
- `runs/`: the run table and a record of each run that decided something.
