{
  "top": "pau",
  "files": [
    "build/final/rtl/pau_sync.v",
    "build/final/rtl/pau_reset_sync.v",
    "build/final/rtl/pau_clock_gate.v",
    "build/final/rtl/pau_sram.v",
    "build/final/rtl/pau_ingress.v",
    "build/final/rtl/pau_crossbar.v",
    "build/final/rtl/pau_bank.v",
    "build/final/rtl/pau_compact.v",
    "build/final/rtl/pau_egress.v",
    "build/final/rtl/pau_sweeper.v",
    "build/final/rtl/pau_regs.v",
    "build/final/rtl/pau_apb_bridge.v",
    "build/final/rtl/pau.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pau_tb",
    "files": [
      "model/pau_ref.sv",
      "tb/pau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=collisions +seed=2",
      "+test=collisions +seed=8",
      "+test=backpressure +seed=3",
      "+test=backpressure +seed=9",
      "+test=commands +seed=4",
      "+test=drops +seed=5",
      "+test=resets +seed=6",
      "+test=resets +seed=10",
      "+test=minmode +seed=7",
      "+test=minmode +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pau_ref.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/final.mk",
    "sdc": [
      "constraints/pau_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
