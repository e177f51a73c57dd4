#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/slice_back/unit
seed=${SEED:-1}
mkdir -p "$work"

sources=(
  "$root/tests/unit/slice_back_tb.sv"
  "$root/rtl/slice/slice_sort_merge.sv"
  "$root/rtl/slice/slice_accumulate.sv"
  "$root/rtl/slice/slice_bank_fifo.sv"
  "$root/rtl/common/sram_256x32.sv"
  "$root/rtl/models/fakeram7_256x32.sv"
)

# The C++ is built unoptimised because the build, not the run, takes the time.
# Flops and memories start random, as they do in the gate-level runs.
for lanes in ${@:-3 4 6}; do
  mdir=$work/lanes$lanes
  verilator --binary --timing --timescale 1ns/1ps --x-initial unique -j 2 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module slice_back_tb -GLANES="$lanes" --Mdir "$mdir" -o slice_back_tb \
    "${sources[@]}" > "$mdir.build.log" 2>&1 || {
    cat "$mdir.build.log"
    echo "SLICE_BACK FAIL (LANES=$lanes): build failed"
    exit 1
  }
  "$mdir/slice_back_tb" +verilator+seed+"$seed" +verilator+rand+reset+2
done
