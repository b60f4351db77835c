{
  "top": "eis_top",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "eis_tb",
    "files": ["tb/eis_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/top"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=geometry",
      "+test=buffers",
      "+test=core_reset",
      "+test=reset_alone",
      "+test=reset_edges +seed=3",
      "+test=stall",
      "+test=skip",
      "+test=axi_errors",
      "+test=flat",
      "+test=apb_reset",
      "+test=slot"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eis.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/eis_func.sdc", "constraints/eis_shift.sdc"]},
  "goal": {"figure": "bench_out_samples_per_kcycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "Wim J. C. Melis, Peter Y. K. Cheung, Wayne Luk, Image Registration of Real-time Video Data using the SONIC Reconfigurable Computer Platform, IEEE FCCM 2002, sections 4, 5.1 to 5.3",
      "Muhammad Shahzad, Saira Zahid, Image Coprocessor: A Real-time Approach Towards Object Tracking, translation and rotation modules"
    ]
  }
}
