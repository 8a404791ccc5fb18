{
  "top": "tile_sorter",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/sram_1r1w_128x64.v",
    "rtl/sram_1rw_256x64.v",
    "rtl/reset_sync.v",
    "rtl/index_pool.v",
    "rtl/spill_buffer.v",
    "rtl/reorder_stage.v",
    "rtl/tile_table.v",
    "rtl/bin_cache.v",
    "rtl/bin_slice.v",
    "rtl/tess_bbox.v",
    "rtl/entry_xbar.v",
    "rtl/slice_link.v",
    "rtl/spill_station.v",
    "rtl/patch_sequencer.v",
    "rtl/axi_master.v",
    "rtl/bin_drain.v",
    "rtl/l2_station.v",
    "rtl/apb_bridge.v",
    "rtl/sorter_regs.v",
    "rtl/tile_sorter.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tile_sorter_tb",
    "files": [
      "tb/bench_checks.sv",
      "tb/axi_memory.sv",
      "tb/tile_sorter_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_screen",
      "+test=random",
      "+test=same_tile",
      "+test=full_window",
      "+test=edges",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=axi_errors",
      "+test=flush_drain",
      "+test=credits",
      "+test=open_patches"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tile_sorter_model.py",
  "macros": [
    "bin_slice",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tile_sorter.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
