{
  "top": "kiska_irc",
  "files": [
    "rtl/kiska_sync.sv",
    "rtl/kiska_reset_sync.sv",
    "rtl/kiska_handshake.sv",
    "rtl/kiska_clock_gate.sv",
    "rtl/kiska_sram_64x256.sv",
    "rtl/kiska_sram_256x128.sv",
    "rtl/kiska_ahb_regs.sv",
    "rtl/kiska_ingress.sv",
    "rtl/kiska_egress.sv",
    "rtl/kiska_scheduler.sv",
    "rtl/kiska_outer_product.sv",
    "rtl/kiska_covariance_store.sv",
    "rtl/kiska_lane.sv",
    "rtl/kiska_register_file.sv",
    "rtl/kiska_reciprocal.sv",
    "rtl/kiska_round_increment.sv",
    "rtl/kiska_shrink.sv",
    "rtl/kiska_solver.sv",
    "rtl/kiska_irc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kiska_irc_tb",
    "files": [
      "tb/kiska_irc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=edges",
      "+test=errors",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=ahb",
      "+test=resets_traffic",
      "+test=resets_alone +seed=3",
      "+test=resets_both +seed=4",
      "+test=group_rules",
      "+test=port_rules"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kiska_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/kiska_irc_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_vector",
    "claimed": 36
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
