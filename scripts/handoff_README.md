# spmv_engine hand-off views

The engine (spmv_engine) is a hardened block on ASAP7 that holds eight instances of the hardened
partition spmv_slice. Integration places the engine from its abstract, that is its LEF and its Liberty
views, and streams in its GDS, which already contains the slices. The slice's own views are here
because the engine's netlist instantiates spmv_slice, so timing the engine from its netlist and SPEF
needs them.

## Files

Each level has a folder of its own. manifest.json gives the size and SHA-256 of every file, the file
in the build that it was copied from, the git commit of the checkout, and whether the working tree was
clean. SHA256SUMS can be checked with `sha256sum -c SHA256SUMS`.

| File | Content | Written by |
|---|---|---|
| LEVEL.gds | Routed layout, standard cells as instances of the kit's layouts | KLayout def2stream, from final.def |
| LEVEL.lef | Abstract with pins, VDD and VSS, and obstructions over the whole block on every layer in use | write_abstract_lef -bloat_occupied_layers |
| LEVEL_CORNER.lib | Timing abstract at SS, TT and FF | write_timing_model, flow/LEVEL/views.tcl |
| LEVEL_CORNER.spef | Parasitics of the routed layout | extract_parasitics with the kit's rcx_patterns.rules |
| LEVEL.v | Final netlist, without supply pins | write_verilog after the ECO stage |
| LEVEL_MODE.sdc | Constraints of the func and shift modes, resolved | write_sdc, scripts/handoff_sdc.tcl |

In manifest.json, flow_current is true when make handoff brought both levels up to date just before
the files were collected. It is false for make handoff-collect, and the build may then be older than
the commit given.

## Timing views

- Each Liberty view is written in a session of its own with one corner loaded, in func mode with
  propagated clocks, from the block's constraints without set_driving_cell. A driving cell on
  core_clk would otherwise be counted into every arc.
- The engine's views are written on the slice's views in this folder. Each block's min and max
  clock_tree_path arcs on core_clk give its whole insertion delay, a slice's own tree included.
- write_timing_model leaves the derates out of the arcs. The blocks are signed off with 5% early and
  late on cells and nets, and 10% on any cell that has only a typical view. The parent should apply
  the 10% to spmv_engine and spmv_slice, as spmv_engine_func.sdc does for the slice.
- Every Liberty file here is an estimate. The SRAM macros (fakeram7_256x32 and fakeram7_128x64) are
  characterized at one typical point only, and the same tables serve SS, TT and FF. Every arc that
  passes an SRAM in the slice, or a slice in the engine, rests on that model. manifest.json marks
  these files with "estimate": true.
- core_clk carries min_clock_tree_path and max_clock_tree_path, the latency without derates from the
  pin to the earliest and the latest sink, which a parent's clock tree balances against. In the
  engine a slice's own tree is counted in, so the sinks are registers and SRAM clock pins at both
  levels.
- The Liberty views hold the func mode only. Shift timing at the parent needs the netlist, the SPEF
  and the shift SDC.
- The netlists contain tap, decap and filler instances, which have no Liberty view. A timer reports
  them as black boxes.

## Parasitics

ASAP7 has one set of RC rules, so the three SPEF files of a level hold the same extraction and differ
only in their *DATE line.

## Constraints

Each SDC is written in a session with all three corners loaded. The port budgets count from the mean
clock arrival at the registers, and write_sdc expresses that as -reference_pin on one register clock
pin inside the block, chosen to be near the mean at every corner. The files must therefore be read
with this netlist. Values are in ps and fF, and the first line (set_units) makes a session with other
library units warn. Derates on macro and block cells name the cell as `*/CELL`, so that a session with
any one corner loaded matches it.

| Mode | core_clk period | test_mode |
|---|---|---|
| func | 943 ps | 0 |
| shift | 5000 ps | 1 |

In func, scan_en is held at 0 as well.

## Layout

- The SRAM macros have no layout in the kit. Their cells are empty in both GDS files.
- The engine's VDD and VSS pins are its M9 straps over the full height of the block and its M8
  straps across its width.
- The engine's M9 straps and its obstructions reach 0.009 um below and above the LEF's SIZE box.
