{
  "top": "spmv_slice",
  "files": [
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/slice/slice_fifo.sv",
    "rtl/slice/slice_frontier_fifo.sv",
    "rtl/slice/slice_intersect.sv",
    "rtl/slice/slice_fetch.sv",
    "rtl/slice/slice_tile_load.sv",
    "rtl/slice/slice_bank_fifo.sv",
    "rtl/slice/slice_sort_merge.sv",
    "rtl/slice/slice_accumulate.sv",
    "rtl/slice/spmv_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram7_256x32", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/spmv_slice/config.mk", "sdc": ["constraints/spmv_slice.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
