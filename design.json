{
  "top": "nantahala_dql",
  "files": [
    "rtl/dql_clock_gate.v",
    "rtl/dql_ctrl.v",
    "rtl/dql_cturn.v",
    "rtl/dql_cturn_array.v",
    "rtl/dql_cturn_scale.v",
    "rtl/dql_fill.v",
    "rtl/dql_lane.v",
    "rtl/dql_line_map.v",
    "rtl/dql_out.v",
    "rtl/dql_reset_sync.v",
    "rtl/dql_ring.v",
    "rtl/dql_sram_256x128.v",
    "rtl/dql_sram_256x32.v",
    "rtl/dql_stab.v",
    "rtl/dql_sync.v",
    "rtl/dql_unpack.v",
    "rtl/dql_wbuf.v",
    "rtl/nantahala_dql.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nantahala_dql_tb",
    "files": [
      "tb/nantahala_dql_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=race",
      "+test=partial",
      "+test=numeric",
      "+test=ring",
      "+test=reset_core +seed=3",
      "+test=reset_ring +seed=4",
      "+test=reset_both +seed=5",
      "+test=snapshot_reset +seed=6",
      "+test=review"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dql_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_interval_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
