{
  "top": "wmf_top",
  "files": [
    "build/wmf_top_metal/src/rtl/wmf_clock_gate.v",
    "build/wmf_top_metal/src/rtl/wmf_sync.v",
    "build/wmf_top_metal/src/rtl/wmf_reset_sync.v",
    "build/wmf_top_metal/src/rtl/wmf_pair.v",
    "build/wmf_top_metal/src/rtl/wmf_lane.v",
    "build/wmf_top_metal/src/rtl/wmf_weight.v",
    "build/wmf_top_metal/src/rtl/wmf_window_store.v",
    "build/wmf_top_metal/src/rtl/wmf_argmin.v",
    "build/wmf_top_metal/src/rtl/wmf_sequencer.v",
    "build/wmf_top_metal/src/rtl/wmf_tile.v",
    "build/wmf_top_metal/src/rtl/wmf_sram_2048x39.v",
    "build/wmf_top_metal/src/rtl/wmf_input.v",
    "build/wmf_top_metal/src/rtl/wmf_linebuf.v",
    "build/wmf_top_metal/src/rtl/wmf_window.v",
    "build/wmf_top_metal/src/rtl/wmf_bcast.v",
    "build/wmf_top_metal/src/rtl/wmf_collect.v",
    "build/wmf_top_metal/src/rtl/wmf_ring.v",
    "build/wmf_top_metal/src/rtl/wmf_counter.v",
    "build/wmf_top_metal/src/rtl/wmf_revision.v",
    "build/wmf_top_metal/src/rtl/wmf_regs.v",
    "build/wmf_top_metal/src/rtl/wmf_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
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
    "top": "wmf_top_tb",
    "files": [
      "build/wmf_top_metal/src/tb/wmf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=narrow",
      "+test=width14",
      "+test=backpressure",
      "+test=reload",
      "+test=eofmid",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_test_mode",
      "+test=ring"
    ]
  },
  "spec": "build/wmf_top_metal/src/doc/specification.rst",
  "model": "model/wmf_model.py",
  "macros": [
    "fakeram7_2048x39",
    "wmf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wmf_top/settings.tcl",
    "sdc": [
      "constraints/wmf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpx_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
