{
  "top": "spmv_engine",
  "files": [
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/slice/slice_fifo.sv",
    "rtl/slice/slice_frontier_fifo.sv",
    "rtl/slice/slice_intersect.sv",
    "rtl/slice/slice_fetch.sv",
    "rtl/slice/slice_tile_load.sv",
    "rtl/slice/slice_bank_fifo.sv",
    "rtl/slice/slice_sort_merge.sv",
    "rtl/slice/slice_accumulate.sv",
    "rtl/slice/spmv_slice.sv",
    "rtl/engine/spmv_pkg.sv",
    "rtl/engine/engine_clocking.sv",
    "rtl/engine/engine_frontier.sv",
    "rtl/engine/engine_tile_load.sv",
    "rtl/engine/engine_spine.sv",
    "rtl/engine/engine_fifo.sv",
    "rtl/engine/engine_merge_node.sv",
    "rtl/engine/engine_merge_tree.sv",
    "rtl/engine/engine_nf_output.sv",
    "rtl/engine/engine_slice_counters.sv",
    "rtl/engine/engine_control.sv",
    "rtl/engine/spmv_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spmv_engine_tb",
    "files": [
      "tb/spmv_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=probe",
      "+test=review_levels",
      "+test=review_control",
      "+test=review_resets",
      "+test=resets",
      "+test=lite_reset_race",
      "+test=errors",
      "+test=stalls",
      "+test=overlap",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bfs_model.py",
  "macros": [
    "spmv_slice",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spmv_engine/config.mk",
    "sdc": [
      "constraints/spmv_engine.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}