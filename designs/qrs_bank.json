{
  "top": "qrs_bank",
  "files": [
    "rtl/qrs_pkg.sv",
    "rtl/qrs_sram_256x64.sv",
    "rtl/qrs_sram_256x32.sv",
    "rtl/qrs_regfile_128x64.sv",
    "rtl/qrs_clock_gate.sv",
    "rtl/qrs_slice_queue.sv",
    "rtl/qrs_slice_leaf.sv",
    "rtl/qrs_slice_update.sv",
    "rtl/qrs_slice.sv",
    "rtl/qrs_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qrs_tb",
    "files": [
      "rtl/qrs_sync_bit.sv",
      "rtl/qrs_reset_bypass.sv",
      "rtl/qrs_reset_sync.sv",
      "rtl/qrs_dispatch_window.sv",
      "rtl/qrs_dispatch_arbiter.sv",
      "rtl/qrs_dispatch_credit.sv",
      "rtl/qrs_dispatch_session_buckets.sv",
      "rtl/qrs_dispatch_bucket_lane.sv",
      "rtl/qrs_dispatch_underlying_buckets.sv",
      "rtl/qrs_dispatch_underlying_marks.sv",
      "rtl/qrs_dispatch_regs.sv",
      "rtl/qrs_dispatch.sv",
      "rtl/qrs_ingress_lane.sv",
      "rtl/qrs_ingress.sv",
      "rtl/qrs_cfg_host.sv",
      "rtl/qrs_cfg_bus.sv",
      "rtl/qrs_cfg_port.sv",
      "rtl/qrs_egress.sv",
      "rtl/qrs_empty_underlyings.sv",
      "rtl/qrs_top.sv",
      "tb/qrs_tb_pkg.sv",
      "tb/qrs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=registers",
      "+test=locks",
      "+test=buckets",
      "+test=throttle",
      "+test=credit",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/plan.rst",
  "model": "tb/qrs_model.svh",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/qrs_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quotes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
