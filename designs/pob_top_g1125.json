{
  "top": "pob_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "defines": ["POB_RX_SHORT_LOOP"],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "port0_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "port1_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "port2_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "port3_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "port4_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "port5_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "port6_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "port7_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "port0_rst_n", "active": "low", "sync": false},
    {"port": "port1_rst_n", "active": "low", "sync": false},
    {"port": "port2_rst_n", "active": "low", "sync": false},
    {"port": "port3_rst_n", "active": "low", "sync": false},
    {"port": "port4_rst_n", "active": "low", "sync": false},
    {"port": "port5_rst_n", "active": "low", "sync": false},
    {"port": "port6_rst_n", "active": "low", "sync": false},
    {"port": "port7_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pob_tb",
    "files": [
      "tb/pob_ref_model.sv",
      "tb/pob_tb_pkg.sv",
      "tb/pob_device.sv",
      "tb/pob_csr_host.sv",
      "tb/pob_peer.sv",
      "tb/pob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=port_rate",
      "+test=fence",
      "+test=answers",
      "+test=port_reset",
      "+test=core_reset",
      "+test=resets",
      "+test=link_error",
      "+test=registers",
      "+test=windows",
      "+test=start",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pob_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "pob_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pob_top_g1125.tcl",
    "sdc": [
      "constraints/pob_top_g1125.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_cycles_per_kwrite",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
