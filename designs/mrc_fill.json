{
  "top": "mrc_fill",
  "files": ["rtl/common/*.v", "rtl/fill/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.474, "target_ns": 8.474}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "mrc_fill_tb",
    "files": ["tb/fill/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=passes30", "+test=passes0", "+test=passes1", "+test=passes63", "+test=allholes", "+test=noholes", "+test=single", "+test=backpressure", "+test=reset", "+test=ports", "+test=pass_change"]
  },
  "spec": "doc/interface.rst",
  "model": "model/mrc_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/mrc_fill/config.mk", "sdc": ["constraints/mrc_fill/func.sdc"]},
  "goal": {"figure": "bench_pass_overhead_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
