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

The design is **not signed off**. Both levels are routed to GDS with scan
chains, clock trees and hand-off views, on the RTL with the FIRST_CYCLES fix
(r09). The slice's whole `signoff run` fails on one check: 15 pins of one net
over the slew limit at FF. The engine's run fails on setup at SS on two scan
input paths (-24.3 ps), on slew (18 pins), on clock slew at TT (3 pins), on
V6 spacing in the power grid's via arrays, and on the slice's result.
Flat timing misses setup at SS on four scan input paths. Every miss is listed
below and in `signoff/pending`. RTL freeze is not declared until both whole
runs are clean.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Slice, routed and extracted: setup at SS, hold at FF | not negative | +54.2 ps, +15.5 ps | r10 |
| Engine top, routed and extracted: setup at SS, hold at FF | not negative | **-24.3 ps** (2 endpoints), +14.8 ps | r09 |
| Flat timing over both levels, func mode: setup at SS | not negative | **-67.5 ps** (4 scan input paths) | r09, `make signoff-scripts` |
| Flat timing, func mode: setup at TT / FF | not negative | +35.0 / +100.2 ps | r09 |
| Flat timing, hold at SS / TT / FF, both modes | not negative | +11.2 / +18.7 / +14.8 ps | r09 |
| core_clk insertion, pin to flop, flat at SS | at most 595 ps | 482.9 to 569.0 ps (SRAM clock pins to 526.1 ps) | r09 |
| lite_clk insertion, flat at SS | at most 714 ps | 514.3 to 528.8 ps | r09 |
| Skew per domain over every flop of both levels, flat at SS | at most 100 ps | core 86.1 ps, lite 14.5 ps | r09 |
| Slice SIGNOFF | PASS | **PASS** (27 checks) | r10 |
| Engine SIGNOFF | PASS | FAIL: slack, electrical, clocks, drc, levels; mutants open (see below) | r09 |
| First product, F0 to the sort network | at most 6 cycles | 5 in all 48 probes | bench `test=probe` |
| Lane rate over the saturated window | at least 1.0 | 1.000 | bench `test=workload` |
| Slice cells (estimate 26,000; locked ceiling 52,000) |  | 37,549 synthesized | r10 |
| Scan shift through every chain, final netlists | every bit | slice 4 chains, engine 16 chains (55,413 scan flops), PASS | r09, `check-scan-slice`, `check-scan-engine` |
| SLVT share | at most 35% of cells | 4.4% slice, 6.8% top, 4.7% engine with slices | r09, `check_vt_mix` |
| 256x64 macro instances | none | none | r09, `make check-256x64` |
| Engine outline | 2:1, channels at most 12 um | 565.9 x 283.0 um, channels 11.934 um | r03, `check_engine_floorplan` |
| Mutants caught, all / control logic | at least 85% / 70% | 83.3% (25 of 30) / 95% (19 of 20), listed in `signoff/pending` | r06 |
| Coverage, lines and branches | at least 90% | 100% at both levels, no exclusion | r06 |
| Slice power at TT (workload activity) | record only | 67.7 mW | r10 |

Figures that rest on the SRAM views are estimates, because the kit's fakeram
Liberty is characterized at one typical point. Flat figures use the late
arrival at every register clock pin and are read by `scripts/flat_timing.py`
on the netlists and parasitics of both whole signoff runs.

## Open items

- Engine setup at SS: `scan_in[13]` and `scan_in[15]` reach the scan inputs of
  slices 6 and 7 24.3 ps late in func mode. The input budget counts from the
  top flops' mean arrival, and the run from the south channel to the east
  column is too long. The planned fix starts each chain with a top scan flop
  near its port. Flat timing misses on the same kind of path (-67.5 ps).
- Engine electrical: 18 pins over the slew limit at SS, including scan hops
  between spine flops and the `scan_in[13]` port wire. The route repair's 10%
  margin on global-route parasitics was not enough.
- Engine clocks: 3 clock pins of the reset synchronizers are over the 60 ps
  clock-slew limit at TT (69.8 ps). Their leaf buffer stands away from the
  fixed synchronizers.
- Mutants: 25 of 30 (r06). Five survivors are listed with reasons in
  `signoff/pending`.
- Engine drc: 35,567 V6 spacing markers in the power grid's via arrays. The
  M6 to M7 connection over the slices uses a 0.078 um cut pitch, and the deck
  asks for a wider one. r08's run had stopped before drc, so this is new.
- The structure, crossing and routing rows of r08 are closed: the whole run of
  r09 found nothing under them.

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
| `make slice-final`, `make engine-final` | scan chains, clock tree, routing, fill, GDS and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) of each level; the engine is built on the routed slice's views |
| `make signoff` | both levels to GDS, the `signoff` command on each (slice first), then `make signoff-scripts CHECK_STAGE=final` |
| `make signoff-scripts` | the project's own checks of what `signoff` does not measure (flat timing, insertion and skew, outline and pin edges, Vt mix, scan shift, clock-path slew, no 256x64 instance, four-state reset) |
| `make cases` | regenerates `tests/cases` from `model/gen_cases.py` |
| `tests/fourstate/run.sh` | four-state Icarus run: no control output of `spmv_engine` is unknown after reset |

`build/` is a working folder and is never committed.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, stream formats, registers and resets.
- `doc/design_review.rst`: the review findings and the test that covers each.
- `runs/`: the run table and a record of each run that decided something.
