#!/bin/bash
# Four-state reset check of spmv_engine in Icarus. Usage: tests/fourstate/run.sh [+reset_cycles=N] [+check_cycles=N]
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/fourstate
mkdir -p "$out"
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
  tests/fourstate/fourstate_tb.v rtl/models/fakeram7_256x32.sv rtl/models/fakeram7_128x64.sv \
  tests/models/ICGx1_ASAP7_75t_L.v "${files[@]}" 2> >(grep -v "sorry: constant selects" >&2)

vvp -n "$out/fourstate.vvp" "$@" | tee "$out/fourstate.log"
grep -q "^FOURSTATE PASS" "$out/fourstate.log"
