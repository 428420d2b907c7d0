{
  "top": "hopea_pwe",
  "files": [
    "rtl/top/hopea_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/rf_queue_state.sv",
    "rtl/lib/sram_bank.sv",
    "rtl/lib/sram_link.sv",
    "rtl/lib/sram_pw_table.sv",
    "rtl/lib/sram_vc_table.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/port/port_ddr_out.sv",
    "rtl/port/port_fifo_write.sv",
    "rtl/port/port_lane.sv",
    "rtl/port/port_line.sv",
    "rtl/port/port_regs.sv",
    "rtl/port/port_shaper.sv",
    "rtl/port/pwe_port.sv",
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
    "rtl/top/vc_lookup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "pclk0",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "pclk1",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "pclk2",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "pclk3",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "pclk4",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "pclk5",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "pclk6",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "pclk7",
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
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hopea_pwe_tb",
    "files": [
      "tb/lane_monitor.sv",
      "tb/hopea_pwe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "pwe_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hopea_pwe.func.sdc"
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
