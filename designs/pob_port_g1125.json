{
  "top": "pob_port",
  "files": [
    "rtl/pob_sync.sv",
    "rtl/pob_reset_sync.sv",
    "rtl/pob_clock_gate.sv",
    "rtl/pob_clock_mux.sv",
    "rtl/pob_async_fifo.sv",
    "rtl/pob_port_ingress.sv",
    "rtl/pob_port_egress.sv",
    "rtl/pob_window_map.sv",
    "rtl/pob_order_track.sv",
    "rtl/pob_tag_table.sv",
    "rtl/pob_port_tx.sv",
    "rtl/pob_port_rx.sv",
    "rtl/pob_port_cfg.sv",
    "rtl/pob_port.sv"
  ],
  "inc": [],
  "defines": ["POB_RX_SHORT_LOOP"],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "port_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "port_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pob_tb",
    "files": [
      "rtl/pob_sram_256x128.sv",
      "rtl/pob_sram_256x64.sv",
      "rtl/pob_link_tx.sv",
      "rtl/pob_link_rx.sv",
      "rtl/pob_csr.sv",
      "rtl/pob_fence_unit.sv",
      "rtl/pob_tx_queue.sv",
      "rtl/pob_rx_queue.sv",
      "rtl/pob_top.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/pob_ref_model.sv",
      "tb/pob_tb_pkg.sv",
      "tb/pob_device.sv",
      "tb/pob_csr_host.sv",
      "tb/pob_peer.sv",
      "tb/pob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_port0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pob_port_g1125.tcl",
    "sdc": [
      "constraints/pob_port_g1125.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
