#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."

sources=(
  rtl/models/fakeram7_256x32.sv
  rtl/models/fakeram7_128x64.sv
  rtl/common/sram_256x32.sv
  rtl/common/sram_128x64.sv
  rtl/slice/slice_fifo.sv
  rtl/slice/slice_frontier_fifo.sv
  rtl/slice/slice_intersect.sv
  rtl/slice/slice_fetch.sv
  rtl/slice/slice_tile_load.sv
  rtl/slice/slice_bank_fifo.sv
  rtl/slice/slice_sort_merge.sv
  rtl/slice/slice_accumulate.sv
  rtl/slice/spmv_slice.sv
  tests/unit/slice_tb.sv
)

status=0
for lanes in ${LANES_LIST:-3 4 6}; do
  build=build/unit/slice_lanes$lanes
  verilator --binary --timing --timescale 1ps/1ps -j 2 -CFLAGS -O0 --top-module slice_tb -GLANES="$lanes" \
    -Mdir "$build" -o slice_tb "${sources[@]}" >"$build.log" 2>&1 || {
    echo "LANES $lanes: build failed, see $build.log"
    status=1
    continue
  }
  if ! "$build/slice_tb" "+seed=${SEED:-1}"; then
    status=1
  fi
done
exit $status
