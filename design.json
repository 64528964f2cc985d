{
  "top": "halmstad_xc",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_rad", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_rad_n", "active": "low", "sync": false},
    {"port": "rst_ahb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "halmstad_xc_tb",
    "files": ["model/halmstad_xc_model.sv", "tb/halmstad_xc_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 11,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=remap +seed=2",
      "+test=phase +seed=3",
      "+test=drift +core_ppm=-5000 +seed=4",
      "+test=drift +core_ppm=5000 +seed=5",
      "+test=underrun +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_rad +seed=8",
      "+test=swap +seed=9",
      "+test=capacity +seed=10",
      "+test=errors +seed=11",
      "+test=quarantine +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/halmstad_xc_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": ["uSpider: network-on-chip design environment, TDMA slot tables (thesis defence slides), section on slot-table scheduling"]}
}
