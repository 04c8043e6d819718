{
  "top": "mrc_chip",
  "files": ["rtl/common/*.v", "rtl/fill/*.v", "build/eco/rev2/src/rtl/chip/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "host_in_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "spi_sck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "mrc_chip_tb",
    "files": ["build/eco/rev2/src/tb/chip/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=mixed", "+test=limits", "+test=nofill", "+test=backpressure",
                 "+test=rst_n", "+test=reset_close", "+test=resume_mid_tile", "+test=pages", "+test=reset_full_bank",
                 "+test=spi", "+test=framing"]
  },
  "spec": "doc/interface.rst",
  "model": "model/mrc_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "mrc_fill"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/mrc_chip/config.mk", "sdc": ["constraints/mrc_chip/func.sdc"]},
  "goal": {"figure": "bench_stall_cycles", "claimed": 0},
  "lineage": {"kind": "own", "documents": []}
}
