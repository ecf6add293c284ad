# Settat-CSIRX

Settat-CSIRX is a C-PHY CSI-2 receiver with a compressed-Bayer decoder. It takes PPI words from three trios, checks and merges the packets, and delivers four slice streams of two pixels a cycle, decoding compressed lines in four hardened slice tiles. It is built in ASAP7 at 850 MHz as a top level `csirx` with four copies of the tile `csirx_slice`, each with three SRAMs.

![Release 1.0 after its ECO, with the tiles' cells merged in and coloured by unit, the SRAMs outlined and the core_clk trunk drawn, run 0046](runs/0046-top-units.png)

The tile alone is in `runs/0046-tile-units.png`, and the layouts of RTL freeze 1.1 in `runs/0049-top-units.png` and `runs/0049-tile-units.png`. `make unit-pictures` draws them.

Release 1.0 signs off at both levels. One `make signoff` from a clean checkout of commit 6ddaa97 rebuilt both levels to GDS, ran the ECO, and ended with `SIGNOFF PASS` for the tile (27 checks) and the top (29 checks), with every project check passing (run 0046). The `--release` runs of both levels on the same build then ended `SIGNOFF PASS` (tile 28 checks, top 30 checks, lock included).

The main branch carries release 1.1, which is in progress and not signed off. It does the same in a third less standard-cell area, and its RTL is frozen (section Release 1.1 below). Its open items stand in `signoff/pending`.

## Release 1.0

Version 1.0 is commit a19dc11, tagged `v1.0`. Its RTL, constraints, flow and sign-off configuration are those of 6ddaa97, on which the clean `make signoff` of run 0046 ran. It contains the RTL frozen at 88f04b0, the testbench and reference model, the flows of the tile and the top with the top's scripted ECO, the sign-off configurations of both levels, and `make handoff`, which writes GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, the SDC of each mode and corner, and the skew schedule, and reads each one back. The following items stay open or are estimates:

- DRC is judged on samples of 10 um windows (36 of 77 at the tile, 86 of 429 at the top in each run). Four more draws at the tile and seven at the top passed too (run 0046), but the windows that no draw reached are unchecked.
- LVS traces metal and vias to the pins but extracts no device, and the SRAMs are black boxes taken as their LEF pins.
- The SRAMs have only the kit's typical Liberty view, derated by 10%, so slack at SRAM pins is an estimate.
- The trio clock trees are 131 to 148 ps at SS, above the specification's plan of 100 ps (section 9.3). The PPI ports meet their budgets with these trees.
- The mutant runs leave 2 of 20 control mutants in the tile and 1 of 20 at the top, each with its reason in the verification plan.
- The equivalence of the top's RTL and its netlist is not a full proof. Sign-off's RTL check proves 11,433 of its 11,446 compare points, and the other 13, the header checks' `header_fixed` and `header_good` registers, rest on 20,000 random cycles.
- No testbench run toggles `scan_clk`, so shift is not simulated by the bench. The scan flush on the routed netlists of both levels (`make scan-flush`) stands in for it.

## Release 1.1 (in progress)

Release 1.1 recovers area without changing what the block does, and it is not signed off yet. Its RTL is frozen at commit 123aa36, and closure and the release follow as their own job. The testbench and its cases are those of 1.0 and are locked, and they pass on 1.1 at both levels with 8.0 pixels a cycle. The area of both releases, measured by `make area-report` after detailed placement without taps, fill and SRAMs, is given in the following table.

| Level | 1.0 placed (run 0047) | 1.1 placed (run 0048) | Change |
|---|---|---|---|
| Tile, each of four | 11,529 cells, 1,518.2 um2 | 6,193 cells, 939.1 um2 | -38.1% |
| Top | 18,218 cells, 2,752.2 um2 | 13,134 cells, 2,174.5 um2 | -21.0% |
| Design | 64,334 cells, 8,824.9 um2 | 37,906 cells, 5,930.9 um2 | -32.8% |

Synthesis now maps for area under the real period, and the units were rewritten from what each must do each cycle (specification section 12.6). At placement the worst setup slack at SS is +102.3 ps in the tile and +241.1 ps at the top. The design places 21% fewer cells than the requirements' estimate of 48,000, and nothing is added to reach a size. The tile is 63.45 x 100.44 um (1.0: 68.20 x 107.73 um), and the top's outline, sized for 53% flat utilization of the routed cells with the growth of 1.0's layouts (1.14 for the top, 1.021 for a tile's view), is 303.75 x 121.50 um (36,906 um2, 1.0: 41,990 um2).

The first full pass (run 0049, commit aa5ebe2, the first freeze) took both levels to GDS through the ECO and both sign-off runs, with every project check passing: flat utilization 53.2%, insertion 333.9 ps, skew 56.9 ps at SS and 54.8 ps at FF, offsets at most 85.6 ps, hold buffers 4.27%, SLVT 5.34%, IR drop 2.37% summed, flat timing clean, scan flush on 16 chains and 58 of 58 hand-off views read back. The top's timing passed at every corner in both modes (setup +180.3 ps, hold +2.0 ps). Sign-off failed on a crossing fault of the smaller register block of that freeze, which went back to its 1.0 form at 123aa36, on the tile's hold at FF (-2.3 ps on 5 scan-input endpoints, +0.1 ps in the flat timing), on the die area against the goal of 1.0, and on the records of 1.0. The top was then rebuilt on 123aa36 with the same tile (run 0050). Its sign-off passes crossings, timing at every corner in both modes (setup +202.5 ps, hold +2.6 ps), DRC and LVS, and fails only on the tile's result, the die-area goal and the records. Every project check passes again: flat utilization 53.0%, insertion 345.2 ps, skew 58.2 and 54.7 ps, hold buffers 4.58%, SLVT 5.44%, IR drop 2.35%, flat timing clean, 58 of 58 hand-off views. The design's routed cells are 44,638 in 6,719.2 um2, against 71,502 in 9,667.4 um2 for 1.0.

The following items of 1.1 are open:

- The tile misses hold at FF by 2.3 ps on 5 endpoints, and its setup slack is +25.4 ps after routing (1.0: +129.9 ps). Insertion is 345.2 ps, 4.8 ps inside its limit.
- The die-area goal of the specification's limits (41,200 to 43,700 um2) follows 1.0 and is to be set again from 1.1's figures. It stands in `signoff/pending` with the outline and the flat area from which it follows.
- Two new tile mutants survive, and the testbench, which is locked in this release, has no run for them (verification plan, section 5.1). No run reaches tile 0's data skid in the demux, and a few timing properties of the recovered units rest on the bench (section 5.2).
- The records of `runs/signoff.csv` are 1.0's and are renewed at 1.1's run of record.

## Documents

The specification, interface, design review, verification plan and integration notes are in `doc/`. Runs of the flow are recorded in `runs/`, with a table in `runs/README.rst`.

## Test

The CI test command is

    make test

It runs the model's tests, the check that `tests/cases` matches the model, the elastic-buffer unit testbench, the four-state reset check, the design, testbench, coverage and mutant checks of both levels, the flows of both levels through placement with their floorplan checks, and the early constraint checks of both levels on the placed databases. `make signoff` rebuilds both levels to GDS, runs the ECO on the routed top, the whole sign-off on each level, the scan flush, the four-state check, the cross-level measurements and flat timing, and writes the hand-off views (`make handoff`).

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` at both levels counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, and Python 3 with pytest.

## RTL freeze

Release 1.0's RTL was frozen at commit 88f04b0, with coverage of 98.7% of lines and 98.3% of branches in the tile and 98.3% and 97.2% at the top (`signoff run --only coverage`, commit 753c99b).

RTL freeze 1.1 is commit 123aa36. Its RTL does what 1.0's does in a third less area, and the locked testbench passes on it at both levels. Coverage is 98.7% of lines and 98.3% of branches in the tile and 98.1% and 96.8% at the top. The freeze was first declared at aa5ebe2, and the first full pass on it (run 0049) found the register block's crossings out of scheme, so that block went back to its 1.0 form at 123aa36. Later RTL changes need a reason from a report, a review or a failing test.

## Targets against measured results (release 1.0)

The targets of the requirements and the figures measured on the final layouts are listed below. Every figure comes from run 0046, the clean `make signoff` of commit 6ddaa97 and the `--release` runs on its build, through the sign-off of both levels and `make measure` on the extracted layouts. That run rebuilt the tile of run 0044 and the top of run 0045, ECO included, bit for bit, so their records hold the same figures.

| Target | Required | Measured | Run (commit) |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) on `core_clk` | met at both levels, routed and extracted | 0046 (6ddaa97) |
| Size | about 48,000 instances and 12 SRAMs as placed | 4 x 12,446 in the tiles and 21,718 at the top (sign-off's placed cells) and 12 SRAMs, 48% over, with `EB_DEPTH` at its least value of 8 | 0046 (6ddaa97) |
| Throughput | 8 pixels a cycle in the workload run | 8.0 (`bench_pixels_per_cycle`) | 0046 (6ddaa97) |
| Setup at SS, 5% OCV, both modes | no negative slack | tile +129.9 ps; top +123.4 ps func, +5,000 ps shift; flat across both levels +123.4 ps | 0046 (6ddaa97) |
| Hold at SS and FF, both modes | no negative slack | tile +2.8 ps; top +2.3 ps func and +3.9 ps shift at FF; flat +2.3 ps func and +2.8 ps shift | 0046 (6ddaa97) |
| Insertion delay, `core_clk` | at most 350 ps before offsets | 322.3 ps at SS at the latest sink of both levels | 0046 (6ddaa97) |
| Skew | at most 80 ps outside scheduled offsets | 41.8 ps at SS and 44.4 ps at FF over 8,277 sinks | 0046 (6ddaa97) |
| Scheduled offsets | within +/-120 ps | routed SRAM offsets at most 88.3 ps, within 12.2 ps of the schedule; the loops need none | 0046 (6ddaa97) |
| Hold buffers | at most 8% of standard-cell area | 3.34% over both levels | 0046 (6ddaa97) |
| SLVT cells | at most 28% of cells | 3.54% over both levels | 0046 (6ddaa97) |
| Outline | rectangle of 2.5:1, long side north, 53% utilization | 324.0 x 129.6 um (41,990 um2), 53.7% flat | 0046 (6ddaa97) |
| Routing layers | signals on M1 to M7, M8 and M9 for power | tile signals on M2 to M6, top on M2 to M7; grid to M9 | 0046 (6ddaa97) |
| Static IR drop | at most 3% per rail, 1% in the tile and 2% at the top | 2.55% summed: tile 0.93%, top 1.62% | 0046 (6ddaa97) |
| Electrical | slew, capacitance and fanout within limits | pass at both levels | 0046 (6ddaa97) |
| DRC and LVS | no error beyond a stock block's | pass at both levels (DRC on sampled windows, LVS without device extraction) | 0046 (6ddaa97) |

Run 0044's tile is the flow of commit 2f7b909 rebuilt, with run 0013's figures. Scan has 16 chains, flushed on the routed netlists by `make scan-flush` (passes). The four-state reset check passes on the RTL. Flat timing across both levels takes the top's port budgets from the reference registers that the top's own sign-off takes, and it failed where sign-off did on run 0044. The loops close without scheduled offsets (`make measure-loops`, specification section 9.4). The scripted ECO (`make top-eco`) repairs what the base layout leaves in func and then in shift, each step on extracted parasitics with every old cell locked. `make handoff` writes the hand-off views of both levels and reads each back.
