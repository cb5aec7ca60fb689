{
  "top": "europa_tag",
  "files": [
    "build/fill_order/rtl/tag_pkg.sv",
    "build/fill_order/rtl/tag_sync.sv",
    "build/fill_order/rtl/tag_reset_sync.sv",
    "build/fill_order/rtl/tag_clock_gate.sv",
    "build/fill_order/rtl/tag_sram_row.sv",
    "build/fill_order/rtl/tag_mbist.sv",
    "build/fill_order/rtl/tag_axi_slave.sv",
    "build/fill_order/rtl/tag_regs.sv",
    "build/fill_order/rtl/tag_ingress.sv",
    "build/fill_order/rtl/tag_bank.sv",
    "build/fill_order/rtl/tag_miss_queue.sv",
    "build/fill_order/rtl/tag_victim.sv",
    "build/fill_order/rtl/tag_cmd.sv",
    "build/fill_order/rtl/europa_tag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "europa_tag_tb",
    "files": [
      "tb/europa_tag_tb_pkg.sv",
      "tb/europa_tag_scoreboard_pkg.sv",
      "tb/europa_tag_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=misses",
      "+test=ecc",
      "+test=backpressure +seed=2",
      "+test=resets",
      "+test=registers",
      "+test=queues",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/europa_tag.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}