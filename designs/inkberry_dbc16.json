{
  "top": "inkberry_dbc",
  "files": [
    "rtl/dbc_pkg.sv",
    "rtl/dbc_clock_gate.sv",
    "rtl/dbc_key_ram.sv",
    "rtl/dbc_state_ram.sv",
    "rtl/dbc_bank_lookup.sv",
    "rtl/dbc_bank_state.sv",
    "rtl/dbc_bank_drain.sv",
    "rtl/dbc_bank_admin.sv",
    "rtl/dbc_bank.sv",
    "rtl/dbc_round_robin.sv",
    "rtl/dbc_reset_pipe.sv",
    "rtl/dbc_ingress_port.sv",
    "rtl/dbc_ingress_fifo.sv",
    "rtl/dbc_request_xbar.sv",
    "rtl/dbc_response_xbar.sv",
    "rtl/dbc_verdict_port.sv",
    "rtl/dbc_drain_stage.sv",
    "rtl/dbc_drain_arbiter.sv",
    "rtl/dbc_egress_port.sv",
    "rtl/dbc_reg_port.sv",
    "rtl/dbc_rx_stage.sv",
    "rtl/inkberry_dbc.sv"
  ],
  "defines": {
    "DBC_NUM_BANKS": "16"
  },
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "inkberry_dbc_tb",
    "files": [
      "model/dbc_ref_pkg.sv",
      "tb/inkberry_dbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=keys",
      "+test=revoke",
      "+test=backpressure",
      "+test=forwarding",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=hotqueue",
      "+test=drain",
      "+test=alarm +then=rxbus"
    ],
    "defines": {
      "DBC_NUM_BANKS": "16"
    }
  },
  "spec": "doc/specification.rst",
  "model": "model/dbc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "dbc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top16/config.mk",
    "sdc": [
      "constraints/inkberry_dbc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_doorbells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
