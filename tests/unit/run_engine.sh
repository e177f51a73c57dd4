#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${ENGINE_TB_OUT:-$root/build/engine/unit}
rtl=${ENGINE_RTL:-$root/rtl}
mkdir -p "$out"

# The kit ships no simulation model of ICGx1_ASAP7_75t_L that Verilator reads,
# so a behavioural one is written at run time.
cat > "$out/ICGx1_ASAP7_75t_L.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latch;
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

files=(
  "$rtl/models/fakeram7_256x32.sv"
  "$rtl/models/fakeram7_128x64.sv"
  "$rtl/common/sram_256x32.sv"
  "$rtl/common/sram_128x64.sv"
  "$rtl/common/reset_sync.sv"
  "$rtl/common/clock_gate.sv"
  "$rtl/slice/slice_fifo.sv"
  "$rtl/slice/slice_frontier_fifo.sv"
  "$rtl/slice/slice_intersect.sv"
  "$rtl/slice/slice_fetch.sv"
  "$rtl/slice/slice_tile_load.sv"
  "$rtl/slice/slice_bank_fifo.sv"
  "$rtl/slice/slice_sort_merge.sv"
  "$rtl/slice/slice_accumulate.sv"
  "$rtl/slice/spmv_slice.sv"
  "$rtl/engine/spmv_pkg.sv"
  "$rtl/engine/engine_clocking.sv"
  "$rtl/engine/engine_frontier.sv"
  "$rtl/engine/engine_tile_load.sv"
  "$rtl/engine/engine_spine.sv"
  "$rtl/engine/engine_fifo.sv"
  "$rtl/engine/engine_merge_node.sv"
  "$rtl/engine/engine_merge_tree.sv"
  "$rtl/engine/engine_nf_output.sv"
  "$rtl/engine/engine_slice_counters.sv"
  "$rtl/engine/engine_control.sv"
  "$rtl/engine/spmv_engine.sv"
)

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -CFLAGS -O0 \
  --timescale 1ns/1ps --top-module engine_tb --Mdir "$out/obj" -o engine_tb \
  "$out/ICGx1_ASAP7_75t_L.sv" "${files[@]}" "$root/tests/unit/engine_tb.sv" > "$out/build.log"

log="$out/run.log"
if ! "$out/obj/engine_tb" | tee "$log"; then
  echo "FAIL"
  exit 1
fi
grep -qx "PASS" "$log"
