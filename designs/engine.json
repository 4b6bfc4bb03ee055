{
  "top": "engine",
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
    "rtl/engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.800,
      "target_ns": 0.800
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
  "bench": {
    "top": "sorter_tb",
    "files": [
      "rtl/lane_buffer.sv",
      "rtl/dispatch.sv",
      "rtl/spine_stage.sv",
      "rtl/merge_stage.sv",
      "rtl/sorter.sv",
      "model/book_model.sv",
      "tb/sorter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cases.txt",
      "tests/cases/dr01_issue_gaps.txt",
      "tests/cases/dr02_reset_mid_traffic.txt",
      "tests/cases/dr03_displaced_ties.txt",
      "tests/cases/dr04_delete_in_flight.txt",
      "tests/cases/dr05_split_lanes.txt",
      "tests/cases/dr06_full_pipeline.txt",
      "tests/cases/dr07_east_drops.txt",
      "tests/cases/dr08_empty_flag.txt",
      "tests/cases/dr09_unserved.txt",
      "tests/cases/dr10_merge_fairness.txt",
      "tests/cases/ordering.txt",
      "tests/cases/full_book.txt",
      "tests/cases/tracking.txt",
      "tests/cases/tie_rule.txt",
      "tests/cases/eco_survivors.txt",
      "tests/cases/dr11_back_to_back_latency.txt"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=stall +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_ring +seed=6",
      "+test=reset_transfer +seed=7"
    ],
    "instance": "dut.u_engine0"
  },
  "spec": "doc/spec.rst",
  "model": "model/book_model.sv",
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
      "constraints/engine.sdc"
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
