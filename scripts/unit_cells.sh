#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
KIT=${KIT:-build/kit/asap7}
WORK=${WORK:-build/unit_cells}
DONT_USE=${DONT_USE:-'*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'}
DEPTH=${DEPTH:-3}

config_field() {
  python3 -c "import json, os, sys; c = json.load(open(sys.argv[1])); print($2)" "$1"
}

levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
  levels=(spmv_slice spmv_engine)
fi

for level in "${levels[@]}"; do
  case $level in
    spmv_slice) config=designs/spmv_slice.json ;;
    spmv_engine) config=design.json ;;
    *) echo "unknown level $level" >&2; exit 2 ;;
  esac

  # DESIGN
  # The configuration's macros stay black boxes, the slice among them at the engine, as in the flow.
  top=$(config_field "$config" 'c["top"]')
  period_ps=$(config_field "$config" 'round(c["clocks"][0]["period_ns"] * 1000)')
  files=$(config_field "$config" '*(os.path.abspath(f) for f in c["files"])')
  blackboxes=$(config_field "$config" '*c.get("macros", [])')

  # SYNTHESIS
  out=$WORK/$level
  rm -rf "$out"
  mkdir -p "$out"
  echo "$level: synthesizing with hierarchy into $out"
  TOP=$top KIT=$(realpath "$KIT") WORK=$(realpath "$out") FLOW_HOME=$FLOW_HOME FILES="$files" BLACKBOXES="$blackboxes" \
    DONT_USE="$DONT_USE" PERIOD_PS=$period_ps \
    yosys -q -l "$out/yosys.log" -c scripts/unit_cells.tcl > /dev/null

  # CELLS BY UNIT
  python3 scripts/unit_cells.py "$out/netlist.json" --top "$top" --stat "$out/stat.txt" --depth "$DEPTH" \
    --flat "build/$level/reports/synth_cells.txt" | tee "$out/units.txt"
done
