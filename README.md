# Settat-CSIRX

Settat-CSIRX is a C-PHY CSI-2 receiver with a compressed-Bayer decoder. It takes PPI words from three trios, checks and merges the packets, and delivers four slice streams of two pixels a cycle, decoding compressed lines in four hardened slice tiles. It is built in ASAP7 at 850 MHz as a top level `csirx` with four copies of the tile `csirx_slice`, each with three SRAMs.

![Routed slice tile, run 0011](runs/0011-slice-routed.png)

The design is **not signed off**. The tile has been routed to GDS and judged by the whole sign-off, which fails on IR drop, one slew limit and its record (run 0011). The top level has its clock trees and is being routed. Open items are listed in `signoff/pending` and in the table below.

## Documents

The specification, interface, design review, verification plan and integration notes are in `doc/`. Runs of the flow are recorded in `runs/`, with a table in `runs/README.rst`.

## Test

The CI test command is

    make test

It runs the model's tests, the check that `tests/cases` matches the model, the elastic-buffer unit testbench, the four-state reset check, the design, testbench, coverage and mutant checks of both levels, the flows of both levels through placement with their floorplan checks, and the early constraint checks of both levels on the placed databases. `make signoff` rebuilds both levels to GDS and runs the whole sign-off on each.

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` at both levels counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, and Python 3 with pytest.

## RTL freeze

The RTL is frozen at commit 88f04b0. Coverage at that RTL is 98.7% of lines and 98.3% of branches in the tile and 98.3% and 97.2% at the top (`signoff run --only coverage`, commit 753c99b). Later RTL changes need a reason from a report, a review or a failing test.

## Targets against measured results

The targets of the requirements and the figures measured so far are listed below. Each figure names its run in `runs/` or its sign-off command.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) on `core_clk` | met at placement at both levels, and routed in the tile | 0003, 0004, 0011 |
| Size | about 48,000 instances and 12 SRAMs as placed | 66,307 placed instances (4 x 11,521 in the tiles, 20,223 at the top) and 12 SRAMs, 38% over | 0003, 0004 |
| Throughput | 8 pixels a cycle in the workload run | 8.0 (`bench_pixels_per_cycle`) | `signoff run signoff/csirx.toml --only bench`, commit 753c99b |
| Setup at SS, 5% OCV, func | no negative slack | tile +80.2 ps routed; top +163.6 ps placed (estimate on placed tile views) | 0011, 0004 |
| Setup at SS, shift | no negative slack | tile +3,436.7 ps routed; top not yet routed | 0011 |
| Hold at SS and FF | no negative slack | tile +3.8 ps routed; top -90.0 ps after its clock tree, before repair (estimate) | 0011, 0040 |
| Insertion delay, `core_clk` | at most 350 ps before offsets | tile 215.8 ps at SS against its 180 ps share; top core tree mean 387 ps (estimate) | 0011, 0040 |
| Skew | at most 80 ps outside scheduled offsets | tile 31.2 ps at SS, 20.5 ps at FF; top 69.6 ps at SS, 57.9 ps at FF (estimate) | 0011, 0040 |
| Scheduled offsets | within +/-120 ps | tile SRAM clocks -75.8 to -79.9 ps at SS and -44.8 to -50.1 ps at FF | 0011 |
| Hold buffers | at most 8% of standard-cell area | tile 2.23% | 0011 |
| SLVT cells | at most 28% of cells | tile 57 of 12,407 (0.5%) | 0011 |
| Outline | rectangle of 2.5:1, long side north, 53% utilization | 321.3 x 128.5 um, 2.5:1, 52.4% flat at placement | 0040 |
| Routing layers | signals on M1 to M7, M8 and M9 for power | tile signals on M2 to M6 | 0011 |
| Static IR drop | at most 3% per rail (1% tile, 2% top) | tile 2.24% on VDD, 1.26% on VSS, over its 1% share | 0011 |
| Tile DRC and LVS | no error beyond a stock block's | tile pass | 0011 |

Scan has 16 chains of at most 741 flops, each flushed on the placed netlists (run 0020). The four-state reset check passes on the RTL (run 0021).
