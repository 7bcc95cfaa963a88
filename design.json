{
  "top": "rte_top",
  "files": [
    "rtl/rte_pkg.sv",
    "rtl/rte_ack_merge.sv",
    "rtl/rte_ack_queue.sv",
    "rtl/rte_bist_collar.sv",
    "rtl/rte_clock_gate.sv",
    "rtl/rte_config.sv",
    "rtl/rte_context_table.sv",
    "rtl/rte_decode.sv",
    "rtl/rte_egress.sv",
    "rtl/rte_engine.sv",
    "rtl/rte_extent_pool.sv",
    "rtl/rte_extent_queue.sv",
    "rtl/rte_flit_buffer.sv",
    "rtl/rte_ingress.sv",
    "rtl/rte_mbist.sv",
    "rtl/rte_revision.sv",
    "rtl/rte_sram_128x64.sv",
    "rtl/rte_sram_64x64.sv",
    "rtl/rte_table_writer.sv",
    "rtl/rte_top.sv",
    "rtl/rte_top_arbiter.sv",
    "rtl/rte_top_fifo.sv",
    "rtl/rte_top_output.sv",
    "rtl/rte_top_queue.sv",
    "rtl/rte_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rte_tb",
    "files": [
      "model/rte_model.sv",
      "tb/rte_message.sv",
      "tb/rte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=alternate",
      "+test=engine_rate",
      "+test=config",
      "+test=backpressure",
      "+test=errors",
      "+test=long",
      "+test=mbist,mbist_done",
      "+test=mbist_fault +sram_fault=rte_tb.dut.u_engine2.u_c.u_macro",
      "+test=mbist_busy,pool_single",
      "+test=reset",
      "+test=random +seed=1 +seeds=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rte_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "rte_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rte_top/config.mk",
    "sdc": [
      "constraints/rte_top/func.sdc"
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
