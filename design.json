{
  "top": "pau",
  "files": [
    "rtl/pau_sync.v",
    "rtl/pau_reset_sync.v",
    "rtl/pau_clock_gate.v",
    "rtl/pau_sram.v",
    "rtl/pau_ingress.v",
    "rtl/pau_crossbar.v",
    "rtl/pau_bank.v",
    "rtl/pau_compact.v",
    "rtl/pau_egress.v",
    "rtl/pau_sweeper.v",
    "rtl/pau_regs.v",
    "rtl/pau_apb_bridge.v",
    "rtl/pau.v"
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
    "config": "flow/base.mk",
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
