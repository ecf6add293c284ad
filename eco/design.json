{
  "top": "csirx",
  "files": ["build/eco/rtl/csirx_pkg.sv", "build/eco/rtl/csirx_crc_pkg.sv", "build/eco/rtl/csirx_slice_pkg.sv", "build/eco/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "tw0_clk",  "period_ns": 2.333, "target_ns": 2.333},
    {"port": "tw1_clk",  "period_ns": 2.333, "target_ns": 2.333},
    {"port": "tw2_clk",  "period_ns": 2.333, "target_ns": 2.333},
    {"port": "pclk",     "period_ns": 5.0,   "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": null,  "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tw0_rst_n", "active": "low", "sync": false},
    {"port": "tw1_rst_n", "active": "low", "sync": false},
    {"port": "tw2_rst_n", "active": "low", "sync": false},
    {"port": "presetn",   "active": "low", "sync": false}
  ],
  "bench": {
    "top": "csirx_tb",
    "files": ["tb/csirx_tb_pkg.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=linerate", "+test=predictor", "+test=errors", "+test=raw", "+test=frames",
                 "+test=backlog", "+test=reset_core", "+test=reset_trio", "+test=reset_pclk", "+test=stopped_clock",
                 "+test=apb"]
  },
  "spec": "doc/specification.rst",
  "model": "model/csirx_model",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "csirx_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/csirx.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
