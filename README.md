# Settat-CSIRX

Settat-CSIRX is a C-PHY CSI-2 receiver with a compressed-Bayer decoder. It takes PPI words from three trios, checks and merges the packets, and delivers four slice streams of two pixels a cycle, decoding compressed lines in four hardened slice tiles. It is built in ASAP7 at 850 MHz as a top level `csirx` with four copies of the tile `csirx_slice`, each with three SRAMs.

![Routed top level with its four tiles, run 0045](runs/0045-top-final.png)

Both levels sign off: the tile (`SIGNOFF PASS`, 28 checks) and the top level after its ECO (`SIGNOFF PASS`, 29 checks, run 0045), each recorded in `runs/signoff.csv`, and every target that the command does not measure passes the project's own scripts on the final layouts. These results were reached stage by stage on the committed flow. One `make signoff` from a clean checkout, which rebuilds and judges everything in one go, has not yet been run, and release 1.0 waits for it. `signoff/pending` is empty.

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

The targets of the requirements and the figures measured on the final layouts are listed below. Each figure names its run record in `runs/` and the commit of the flow that made it. Top figures come from the whole sign-off of run 0045's ECO layout and from `make measure` on the extracted layouts of both levels.

| Target | Required | Measured | Run (commit) |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) on `core_clk` | met at both levels, routed and extracted | 0044 (1878447), 0045 (47f20a4, ECO 0e24ee8) |
| Size | about 48,000 instances and 12 SRAMs as placed | 4 x 12,446 in the tiles and 21,718 at the top (sign-off's placed cells) and 12 SRAMs, 48% over, with `EB_DEPTH` at its least value of 8 | 0044, 0045 |
| Throughput | 8 pixels a cycle in the workload run | 8.0 (`bench_pixels_per_cycle`) | 0045 |
| Setup at SS, 5% OCV, both modes | no negative slack | tile +129.9 ps; top +123.4 ps func, +5,000 ps shift; flat across both levels +123.4 ps | 0044, 0045 |
| Hold at SS and FF, both modes | no negative slack | tile +2.8 ps; top +2.3 ps func and +3.9 ps shift at FF; flat +2.3 ps func and +2.8 ps shift | 0044, 0045 |
| Insertion delay, `core_clk` | at most 350 ps before offsets | 322.3 ps at SS at the latest sink of both levels | 0045 |
| Skew | at most 80 ps outside scheduled offsets | 41.8 ps at SS and 44.4 ps at FF over 8,277 sinks | 0045 |
| Scheduled offsets | within +/-120 ps | routed SRAM offsets at most 88.3 ps, within 12.2 ps of the schedule; the loops need none | 0044, 0045 |
| Hold buffers | at most 8% of standard-cell area | 3.34% over both levels | 0045 |
| SLVT cells | at most 28% of cells | 3.54% over both levels | 0045 |
| Outline | rectangle of 2.5:1, long side north, 53% utilization | 324.0 x 129.6 um (41,990 um2), 53.7% flat | 0045 |
| Routing layers | signals on M1 to M7, M8 and M9 for power | tile signals on M2 to M6, top on M2 to M7; grid to M9 | 0044, 0045 |
| Static IR drop | at most 3% per rail, 1% in the tile and 2% at the top | 2.55% summed: tile 0.93%, top 1.62% | 0044, 0045 |
| Electrical | slew, capacitance and fanout within limits | pass at both levels | 0044, 0045 |
| DRC and LVS | no error beyond a stock block's | pass at both levels | 0044, 0045 |

Run 0044's tile is the flow of commit 2f7b909 rebuilt, with run 0013's figures. Scan has 16 chains, flushed on the routed netlists by `make scan-flush` (passes). The four-state reset check passes on the RTL. Flat timing across both levels takes the top's port budgets from the reference registers that the top's own sign-off takes, and it failed where sign-off did on run 0044. The loops close without scheduled offsets (`make measure-loops`, specification section 9.4). The scripted ECO (`make top-eco`) repairs what the base layout leaves in func and then in shift, each step on extracted parasitics with every old cell locked. `make handoff` writes the hand-off views of both levels and reads each back.
