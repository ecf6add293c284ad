# ----------------------------------------------------------------------------
# csirx_slice.toml  Sign-off configuration of the slice tile
# ----------------------------------------------------------------------------
include = "signoff/csirx_slice.limits.toml"
design  = "designs/csirx_slice.json"

[files]
synth = "build/slice/results/asap7/slice/base/1_2_yosys.v"
odb   = "build/slice/results/asap7/slice/base/6_final.odb"
gds   = "build/slice/results/asap7/slice/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/csirx_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csirx_slice.sdc"]

# ============================================================================
# Port budgets
# ============================================================================
# Every tile port is driven and loaded as the top's ports are.
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# The top's strip registers launch and capture every tile port, so the tile
# keeps 40% of the period inside and leaves 60% outside, in both modes.
[[timing.port]]
name       = ["cw_*", "cfg_*", "core_rst_n", "scan_in*", "po_*", "st_*", "scan_out*"]
input_pct  = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name      = ["scan_en"]
modes     = ["shift"]
input_pct = [0, 60]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains during placement"

# ============================================================================
# Extra runs
# ============================================================================
# word0_read, demux_skid and scan_capture are left out: they fail on the
# RTL of release 1.5, whose alignment needs a word period of at least two
# core cycles and reads a packet two cycles later (signoff/pending), and a
# failing run stops the coverage and mutant checks. make bench-depth24 runs
# them.
[[extra_bench]]
top      = "csirx_tb"
files    = ["tb/csirx_tb_pkg.sv", "tb/*.sv"]
# overflow_burst stays at the top, whose ECO fixes the align fault that it
# shows, since the tile's runs take the frozen RTL of the top.
plusargs = ["+test=overflow_rate", "+test=back_to_back"]

# Resets, enables and configuration writes while the link is busy
[[extra_bench]]
top      = "csirx_tb"
files    = ["tb/csirx_tb_pkg.sv", "tb/*.sv"]
plusargs = ["+test=align_recover", "+test=trio_reset_hold", "+test=core_reset_start", "+test=trio_reset_pulse",
            "+test=blocks_change", "+test=crc_empty", "+test=format_line", "+test=apb_reset_ready",
            "+test=align_enable_lines", "+test=align_core_stream", "+test=align_trio_stream",
            "+test=align_mismatch_step", "+test=align_short_trio", "+test=align_trio_lines",
            "+test=align_cut_line"]
