{
  "top": "wmf_tile",
  "files": [
    "rtl/wmf_clock_gate.v",
    "rtl/wmf_pair.v",
    "rtl/wmf_lane.v",
    "rtl/wmf_weight.v",
    "rtl/wmf_window_store.v",
    "rtl/wmf_argmin.v",
    "rtl/wmf_sequencer.v",
    "rtl/wmf_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wmf_tile_tb",
    "files": [
      "tb/wmf_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=stream",
      "+test=random",
      "+test=zero",
      "+test=ties",
      "+test=extreme",
      "+test=lut_reload",
      "+test=backpressure",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wmf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/wmf_tile/settings.tcl",
    "sdc": [
      "constraints/wmf_tile.sdc"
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
