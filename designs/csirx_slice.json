{
  "top": "csirx_slice",
  "files": ["rtl/csirx_pkg.sv", "rtl/csirx_slice_pkg.sv", "rtl/csirx_chunk_ram.sv", "rtl/csirx_chunk_buffer.sv", "rtl/csirx_bit_parser.sv", "rtl/csirx_predictor_lane.sv",
            "rtl/csirx_predictor.sv", "rtl/csirx_line_ram.sv", "rtl/csirx_line_store.sv", "rtl/csirx_slice_control.sv", "rtl/csirx_slice.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "csirx_tb",
    "files": ["rtl/csirx_crc_pkg.sv", "rtl/*.sv", "tb/csirx_tb_pkg.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=linerate", "+test=predictor", "+test=errors", "+test=raw", "+test=frames",
                 "+test=backlog", "+test=reset_core", "+test=reset_trio", "+test=reset_pclk", "+test=stopped_clock",
                 "+test=apb"]
  },
  "spec": "doc/specification.rst",
  "model": "model/csirx_model",
  "macros": ["fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/config.mk", "sdc": ["constraints/csirx_slice.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
