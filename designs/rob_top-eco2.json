{
  "top": "rob_top",
  "files": [
    "build/eco2/rtl/rob_pkg.sv",
    "build/eco2/rtl/rob_reset_sync.sv",
    "build/eco2/rtl/rob_clock_gate.sv",
    "build/eco2/rtl/rob_secded_enc.sv",
    "build/eco2/rtl/rob_secded_dec.sv",
    "build/eco2/rtl/rob_sram_256x128.sv",
    "build/eco2/rtl/rob_sram_256x64.sv",
    "build/eco2/rtl/rob_sram_256x34.sv",
    "build/eco2/rtl/rob_mbist.sv",
    "build/eco2/rtl/rob_bank_assembly.sv",
    "build/eco2/rtl/rob_bank_tags.sv",
    "build/eco2/rtl/rob_bank_store.sv",
    "build/eco2/rtl/rob_bank_read.sv",
    "build/eco2/rtl/rob_bank.sv",
    "build/eco2/rtl/rob_link_rx.sv",
    "build/eco2/rtl/rob_xbar.sv",
    "build/eco2/rtl/rob_alloc.sv",
    "build/eco2/rtl/rob_tagctx.sv",
    "build/eco2/rtl/rob_order.sv",
    "build/eco2/rtl/rob_host_out.sv",
    "build/eco2/rtl/rob_regs.sv",
    "build/eco2/rtl/rob_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rob_tb",
    "files": ["build/eco2/tb/rob_model.sv", "build/eco2/tb/rob_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "spec": "doc/plan.rst",
  "model": "tb/rob_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x34", "rob_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/rob_top/setup.tcl", "sdc": ["constraints/rob_top_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
