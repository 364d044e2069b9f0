{
  "top": "tsu",
  "files": [
    "rtl/tsu_pkg.sv",
    "rtl/tsu_reset_sync.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_sram.sv",
    "rtl/tsu_request.sv",
    "rtl/tsu_walker.sv",
    "rtl/tsu_tags.sv",
    "rtl/tsu_issue.sv",
    "rtl/tsu_fill.sv",
    "rtl/tsu_front.sv",
    "rtl/tsu_bank.sv",
    "rtl/tsu_crossbar.sv",
    "rtl/tsu_lane_feed.sv",
    "rtl/tsu_lane.sv",
    "rtl/tsu_bilinear.sv",
    "rtl/tsu_accumulate.sv",
    "rtl/tsu_result_fifo.sv",
    "rtl/tsu_datapath.sv",
    "rtl/tsu_regs_axi.sv",
    "rtl/tsu_regs_core.sv",
    "rtl/tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8417, "target_ns": 0.8417},
    {"port": "clk_axi", "period_ns": 1.6834, "target_ns": 1.6834}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_axi_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tsu_tb",
    "files": ["tb/tsu_ref_pkg.sv", "tb/tsu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=commit",
      "+test=registers",
      "+test=conflict",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=model_cases",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tsu_ref_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "mk/flow.mk", "sdc": ["constraints/tsu_func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
