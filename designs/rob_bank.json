{
  "top": "rob_bank",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_secded_enc.sv",
    "rtl/rob_secded_dec.sv",
    "rtl/rob_sram_256x128.sv",
    "rtl/rob_sram_256x64.sv",
    "rtl/rob_mbist.sv",
    "rtl/rob_bank_assembly.sv",
    "rtl/rob_bank_tags.sv",
    "rtl/rob_bank_store.sv",
    "rtl/rob_bank_read.sv",
    "rtl/rob_bank.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rob_tb",
    "files": [
      "rtl/rob_reset_sync.sv",
      "rtl/rob_sram_256x34.sv",
      "rtl/rob_link_rx.sv",
      "rtl/rob_xbar.sv",
      "rtl/rob_alloc.sv",
      "rtl/rob_tagctx.sv",
      "rtl/rob_order.sv",
      "rtl/rob_host_out.sv",
      "rtl/rob_regs.sv",
      "rtl/rob_top.sv",
      "tb/rob_model.sv",
      "tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=single_append",
      "+test=relaxed_bank",
      "+test=inorder",
      "+test=reset",
      "+test=mbist",
      "+test=ecc",
      "+test=domains",
      "+test=errors,slots",
      "+test=regs"
    ]
  },
  "spec": null,
  "model": "tb/rob_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/rob_bank/setup.tcl", "sdc": ["constraints/rob_bank_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
