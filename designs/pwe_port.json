{
  "top": "pwe_port",
  "files": [
    "rtl/top/hopea_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/port/port_ddr_out.sv",
    "rtl/port/port_fifo_write.sv",
    "rtl/port/port_lane.sv",
    "rtl/port/port_line.sv",
    "rtl/port/port_regs.sv",
    "rtl/port/port_shaper.sv",
    "rtl/port/pwe_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hopea_pwe_tb",
    "files": [
      "rtl/lib/rf_queue_state.sv",
      "rtl/lib/sram_bank.sv",
      "rtl/lib/sram_link.sv",
      "rtl/lib/sram_pw_table.sv",
      "rtl/lib/sram_vc_table.sv",
      "rtl/top/ahb_bridge.sv",
      "rtl/top/buf_mgr.sv",
      "rtl/top/cell_cut.sv",
      "rtl/top/cfg_bus.sv",
      "rtl/top/deq_arb.sv",
      "rtl/top/egress.sv",
      "rtl/top/front_fifo.sv",
      "rtl/top/hopea_pwe.sv",
      "rtl/top/ingress.sv",
      "rtl/top/pw_check.sv",
      "rtl/top/store_cb.sv",
      "rtl/top/store_free_list.sv",
      "rtl/top/table_init.sv",
      "rtl/top/vc_lookup.sv",
      "tb/lane_monitor.sv",
      "tb/hopea_pwe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=linerate",
      "+test=dequeue",
      "+test=outrate",
      "+test=reorder",
      "+test=drops",
      "+test=fullset",
      "+test=resets",
      "+test=ahb",
      "+test=pause",
      "+test=held"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pwe_port.func.sdc"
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
