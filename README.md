# Settat-CSIRX

Settat-CSIRX is a C-PHY CSI-2 receiver with a compressed-Bayer decoder, which takes three trios of PPI words and delivers four slice streams of two pixels a cycle. It is built in ASAP7 at 850 MHz as a top level `csirx` holding four copies of a hardened slice tile `csirx_slice`.

Layout picture: to follow in runs/ with the first routed run.

## Test

The CI test command is

    make test

It runs the model's tests, the check that tests/cases matches the model, the elastic-buffer unit testbench, the design and testbench checks and mutants of both levels, the flows of both levels through placement with their floorplan checks, and the early constraint checks of both levels on the placed databases. `make signoff` rebuilds both levels to GDS and runs the full sign-off on each.

It needs the machine's `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, and Python 3 with pytest.

## Targets against measured results

The design is not signed off yet. The targets of the requirements and the figures measured so far are listed below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock frequency | 850 MHz (1.176 ns) on `core_clk` | not yet measured | |
| Size | about 48,000 instances and 12 SRAMs as placed | not yet measured | |
| Throughput | 8 pixels a cycle in the workload run | 8.0 pixels a cycle (`bench_pixels_per_cycle`) | workload run of the testbench on the RTL, `signoff run signoff/csirx.toml --only bench` |
| Setup | no negative slack at SS, 0.63 V, 100 C with 5% OCV, in func and shift | not yet measured | |
| Hold | no negative slack at SS and at FF, in func and shift | not yet measured | |
| Setup uncertainty | 35 ps `core_clk`, 70 ps trio clocks, 150 ps `pclk` | not yet measured | |
| Hold uncertainty | 10 ps | not yet measured | |
| Insertion delay | at most 350 ps on `core_clk` before offsets | not yet measured | |
| Skew | at most 80 ps outside scheduled offsets | not yet measured | |
| Scheduled offsets | within +/-120 ps | not yet measured | |
| Hold buffers | at most 8% of standard-cell area | not yet measured | |
| SLVT cells | at most 28% of cells | not yet measured | |
| Outline | rectangle of 2.5:1, long side north, 53% utilization | not yet measured | |
| Routing layers | signals on M1 to M7, M8 and M9 for power | not yet measured | |
| Static IR drop | at most 3% per rail | not yet measured | |
