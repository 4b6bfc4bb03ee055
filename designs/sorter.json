{
  "top": "sorter",
  "files": [
    "rtl/sorter_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp.sv",
    "rtl/sram_2p.sv",
    "rtl/level_compute.sv",
    "rtl/flop_level.sv",
    "rtl/macro_level_control.sv",
    "rtl/macro_level.sv",
    "rtl/split_macro_level.sv",
    "rtl/event_fifo.sv",
    "rtl/move_history.sv",
    "rtl/heap_entry.sv",
    "rtl/heap_publisher.sv",
    "rtl/heap_pipeline.sv",
    "rtl/update_fifo.sv",
    "rtl/event_counter.sv",
    "rtl/ring_bridge.sv",
    "rtl/ring_node.sv",
    "rtl/engine.sv",
    "rtl/lane_buffer.sv",
    "rtl/dispatch.sv",
    "rtl/spine_stage.sv",
    "rtl/merge_stage.sv",
    "rtl/sorter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853,
      "target_ns": 0.853
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram7_64x28",
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sorter.sdc"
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
