{
  "top": "betanzos",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/sram_64x256.v",
    "rtl/skid_buffer.v",
    "rtl/sweep.v",
    "rtl/tag_unit.v",
    "rtl/arbiter.v",
    "rtl/shadow_calc.v",
    "rtl/overlay.v",
    "rtl/status.v",
    "rtl/ladder_merge.v",
    "rtl/lane_fifo.v",
    "rtl/lane.v",
    "rtl/ring_node.v",
    "rtl/ring_core_if.v",
    "rtl/betanzos.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "betanzos_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_64x256.v",
      "tb/ref_model.sv",
      "tb/betanzos_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=hazards",
      "+test=backpressure",
      "+test=acks",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=limits",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/betanzos_func.sdc"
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
