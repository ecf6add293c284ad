# Settat-CSIRX

Settat-CSIRX is a C-PHY CSI-2 receiver with a compressed-Bayer decoder. It takes PPI words from three trios, checks and merges the packets, and delivers four slice streams of two pixels a cycle, decoding compressed lines in four hardened slice tiles. It is built in ASAP7 at 850 MHz as a top level `csirx` with four copies of the tile `csirx_slice`, each with three SRAMs.

![Routed top level with its four tiles, run 0043](runs/0043-top-signoff.png)

The design is **not signed off**. The tile signs off (`SIGNOFF PASS`, run 0013). The top level is routed to GDS on the frozen RTL and the tile's views, and its whole sign-off passes 25 checks and fails on IR drop along the first cell row of the north strip, hold in shift at two scan inputs (-6.3 ps), six slew pins and its recorded row (run 0043). Across both levels the skew misses its limit by 0.9 ps at SS. Open items stand in `signoff/pending` and in the table below.

## Documents

The specification, interface, design review, verification plan and integration notes are in `doc/`. Runs of the flow are recorded in `runs/`, with a table in `runs/README.rst`.

## Test

The CI test command is

    make test

It runs the model's tests, the check that `tests/cases` matches the model, the elastic-buffer unit testbench, the four-state reset check, the design, testbench, coverage and mutant checks of both levels, the flows of both levels through placement with their floorplan checks, and the early constraint checks of both levels on the placed databases. `make signoff` rebuilds both levels to GDS, runs the ECO on the routed top, the whole sign-off on each level, the scan flush, the four-state check, the cross-level measurements and flat timing, and writes the hand-off views (`make handoff`).

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` at both levels counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, and Python 3 with pytest.

## RTL freeze

The RTL is frozen at commit 88f04b0. Coverage at that RTL is 98.7% of lines and 98.3% of branches in the tile and 98.3% and 97.2% at the top (`signoff run --only coverage`, commit 753c99b). Later RTL changes need a reason from a report, a review or a failing test.

## Targets against measured results

The targets of the requirements and the figures measured so far are listed below. Each figure names its run record in `runs/` and the commit of the flow that made it. Top figures come from the whole sign-off of run 0043 and from `make measure` on the extracted layouts of both levels.

| Target | Required | Measured | Run (commit) |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) on `core_clk` | met at both levels, routed and extracted | 0013 (2f7b909), 0043 (dda773c) |
| Size | about 48,000 instances and 12 SRAMs as placed | 4 x 12,446 in the tiles and 20,850 at the top (sign-off's placed cells) and 12 SRAMs, 45% over, with `EB_DEPTH` at its least value of 8 | 0013 (2f7b909), 0043 (dda773c) |
| Throughput | 8 pixels a cycle in the workload run | 8.0 (`bench_pixels_per_cycle`) | 0043 (dda773c) |
| Setup at SS, 5% OCV, both modes | no negative slack | tile +129.9 ps; top +149.9 ps func, +294.1 ps shift; flat across both levels +129.9 ps | 0013 (2f7b909), 0043 (dda773c) |
| Hold at SS and FF, both modes | no negative slack | tile +2.8 ps; top func +0.2 ps at FF; **missed** in shift at the top, -6.3 ps at SS and -3.6 ps at FF | 0013 (2f7b909), 0043 (dda773c) |
| Insertion delay, `core_clk` | at most 350 ps before offsets | 324.4 ps at SS at the latest sink of both levels | 0043 (dda773c) |
| Skew | at most 80 ps outside scheduled offsets | **missed** at SS by 0.9 ps: 80.9 ps over 8,277 sinks; 74.1 ps at FF | 0043 (dda773c) |
| Scheduled offsets | within +/-120 ps | routed SRAM offsets at most 88.4 ps, within 12.2 ps of the schedule | 0043 (dda773c) |
| Hold buffers | at most 8% of standard-cell area | 3.02% over both levels | 0043 (dda773c) |
| SLVT cells | at most 28% of cells | 3.09% over both levels | 0043 (dda773c) |
| Outline | rectangle of 2.5:1, long side north, 53% utilization | 321.3 x 128.5 um, 54.5% flat | 0043 (dda773c) |
| Routing layers | signals on M1 to M7, M8 and M9 for power | tile signals on M2 to M6, top on M2 to M7; grid to M9 | 0013 (2f7b909), 0043 (dda773c) |
| Static IR drop | at most 3% per rail, 1% in the tile and 2% at the top | tile 0.93%; **missed** at the top, 43.77% on the strip's first row | 0013 (2f7b909), 0043 (dda773c) |
| Electrical | slew, capacitance and fanout within limits | tile pass; **missed** at the top on 6 pins, worst 0.404 ns | 0013 (2f7b909), 0043 (dda773c) |
| DRC and LVS | no error beyond a stock block's | pass at both levels | 0013 (2f7b909), 0043 (dda773c) |

Scan has 16 chains, each flushed on the placed netlists (`make scan-flush`, passes). The four-state reset check passes on the RTL. Flat timing across both levels finds no negative slack in either mode, but reads the scan inputs with the flow's budgets, so it does not show the shift hold misses. The scripted ECO on the routed top (`make top-eco`) stopped on four overlapping cells after its func repair and has not produced a database yet.
