#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ "$#" -lt 2 ]; then
  echo "usage: tests/scan/run.sh TOP NETLIST... (lower levels first)" >&2
  exit 1
fi
top=$1
shift
netlists=("$@")
for netlist in "${netlists[@]}"; do
  if [ ! -f "$netlist" ]; then
    echo "scan: $netlist does not exist" >&2
    exit 1
  fi
done

kit=${KIT:-build/kit/asap7}
out=${SCAN_OUT:-build/scan/$top}
chain_file=${SCAN_CHAINS:-build/$top/scan_chains.txt}
mkdir -p "$out"

# CELL MODELS
# The kit ships no Verilog for its standard cells, so they are built from the typical Liberty. Yosys
# leaves out the clock gate, whose model is our own.
mapfile -t flavors < <(grep -ohE '_ASAP7_75t_(SL|L|R)\b' "${netlists[@]}" | sort -u | sed 's/_ASAP7_75t_//')
libs=()
for flavor in "${flavors[@]}"; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    libs+=("$(ls "$kit"/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_TT_nldm_* | head -1)")
  done
done
yosys -q -l "$out/cells.log" -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libs[@]}") write_verilog -noattr $out/cells.v"

models=("$out/cells.v" tests/models/ICGx1_ASAP7_75t_L.v rtl/models/fakeram7_256x32.sv rtl/models/fakeram7_128x64.sv)

# CHAINS
# A chain that cannot be traced stops here. Findings about complete chains (flops left off, a chain
# file that disagrees) still let the shift run, and fail the test at the end.
rm -f "$out/chains.vh" "$out/dut.vh" "$out/physical_cells.v"
traced=0
python3 tests/scan/trace_chains.py --top "$top" --netlist "${netlists[@]}" --models "${models[@]}" \
  --chain-file "$chain_file" --out "$out" > "$out/chains.txt" || traced=$?
cat "$out/chains.txt"
if [ ! -f "$out/chains.vh" ]; then
  exit 1
fi

# SHIFT
# Verilator is two-state, so every flop and memory starts from a random value instead of X.
threads=${SCAN_THREADS:-3}
seed=${SEED:-1}
if ! verilator --binary --timing -j "$threads" --build-jobs "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique --top-module scan_tb -I"$out" -Mdir "$out/obj" \
    tests/scan/scan_tb.v "${models[@]}" "$out/physical_cells.v" "${netlists[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log" >&2
  echo "scan: the bench did not build; see $out/build.log" >&2
  exit 1
fi
"$out/obj/Vscan_tb" "+seed=$seed" +verilator+rand+reset+2 "+verilator+seed+$seed" | tee "$out/scan.log"
grep -q "^SCAN PASS" "$out/scan.log"
if [ "$traced" -ne 0 ]; then
  echo "scan: the chains shift, but trace_chains found the faults listed above" >&2
  exit 1
fi
