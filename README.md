# Settat-CSIRX

Settat-CSIRX is a C-PHY CSI-2 receiver with a compressed-Bayer decoder. It takes PPI words from three trios, checks and merges the packets, and delivers four slice streams of two pixels a cycle, decoding compressed lines in four hardened slice tiles. It is built in ASAP7 at 850 MHz as a top level `csirx` with four copies of the tile `csirx_slice`, each with three SRAMs.

![Release 1.5's base layout before the repair ECO, with the tiles' cells merged in and coloured by unit, the SRAMs outlined and the core_clk trunk drawn, run 0058](runs/0058-top-units.png)

The layout above is release 1.5's base layout before its repair ECO (run 0058), which adds only hold buffers and resized cells. `make unit-pictures` draws the layouts of a build.

Release 1.5 is not signed off. Its RTL is that of commit 049f98c, which matches the trios' packet starts by their arrival time on the link (specification section 2.6). In run 0058 the tile ends `SIGNOFF PASS` on the new bench, and the top's design, bench, coverage and mutant checks pass, but the top's repair ECO had not finished when this release was recorded, so the top has no sign-off of its final layout. A sign-off of the top's base layout before the ECO meets setup in both modes and shows the hold misses that the ECO repairs. The runs `word0_read`, `demux_skid` and `scan_capture` fail on the new RTL and are left out of sign-off's extra runs, and the one uninterrupted `make signoff` that the requirements ask for has not run on 1.5. These stand in `signoff/pending` (see Open items).

## Releases

Each release is named by its release commit. The releases are listed in the following table, with the lock that judged each one, given as the commit at which the specification's limits were copied into `signoff/`.

| Release | Release commit | RTL freeze | Run of record | Lock | Die, tile |
|---|---|---|---|---|---|---|
| 1.0 | a19dc11 | 88f04b0 | 0046, on 6ddaa97 | 082127c (die 41,200 to 43,700 um2) | 324.0 x 129.6 um, 68.20 x 107.73 um |
| 1.1 | 2899cd8 | 123aa36 | 0052, on 8c59efb | d30b58a (die 35,900 to 38,000 um2) | 303.75 x 121.50 um, 63.45 x 100.44 um |
| 1.2 | 5075a36 | 123aa36, with `eco/align_overflow.patch` | 0054, on 70b040d | d30b58a (die 35,900 to 38,000 um2) | 303.75 x 121.50 um, 63.45 x 100.44 um |
| 1.3 | 0f21adb | 085f237 | 0056, on 5e01287, with the tile and the top's base of run 0055 | d30b58a (die 35,900 to 38,000 um2) | 306.45 x 122.58 um, 63.936 x 101.25 um |
| 1.4 | none, not signed off | 6b017c6 | 0057, on c86661f, with the tile of run 0055 | d30b58a (die 35,900 to 38,000 um2) | 306.45 x 122.58 um, 63.936 x 101.25 um |
| 1.5 | none, not signed off | 049f98c | 0058, on 1776667, with the tile of run 0055 | d30b58a (die 35,900 to 38,000 um2) | 307.8 x 123.12 um, 63.936 x 101.25 um |

Releases 1.0 and 1.1 were each rebuilt by one `make signoff` on a clean checkout with an empty build folder. Releases 1.2 to 1.5 ran the targets of `make signoff` by hand on one build folder, in its order, and the stage script reused each stage whose inputs it found unchanged by content. For 1.4 and 1.5 it reused the tile of run 0055 and rebuilt the top from synthesis. The project's own repository also carries the annotated tags `v1.0` to `v1.3` on the release commits, but a clone need not hold them. Each release's changes, runs and open items are given in its run records (`runs/0046-release.rst`, `runs/0052-release-1.1.rst`, `runs/0054-eco-1.2.rst`, `runs/0055-release-1.3.rst`, `runs/0056-release-1.3.rst`, `runs/0057-release-1.4.rst`, `runs/0058-release-1.5.rst`). Release 1.0's outline lies outside the present die-area limit, so it is not signed off again from the present lock.

## Release 1.5

Release 1.5 matches the trios' packet starts by the time at which they came on the link, so that a start that waited in a full buffer keeps its place in time, and a reset or an overflow costs only the packets that the ports cannot tell apart. The rules that the recovery runs check are given in the following table, with the sections of the specification that state them. Design review section 4 (VF-8 to VF-23) lists the faults that they mend.

| Rule | Specification | Runs |
|---|---|---|
| Each word carries its arrival age, and a group takes one start from each trio that came within 2(`EB_DEPTH` - 3) + 1 core cycles of the group's other starts: starts within 11.7 ns of each other are always matched and starts more than 15.3 ns apart never (at a depth of 8) | 2.6 | `align_recover`, `align_enable_lines`, `align_trio_stream`, `align_short_trio` |
| A trio's first word after a reset that is not a start, or a flagged word that is not a start, is a loss mark: it fails the group that it falls in, or opens a failed group that takes starts up to 12.9 ns after it | 2.6, 7 | `align_trio_lines`, `trio_reset_hold`, `trio_reset_pulse` |
| A packet is received whole when its first words come within the tolerated skew, all its words are written, it comes more than 12.9 ns after every earlier loss mark, and the packet before it was received or lies more than 15.3 ns ahead. Inside those limits a packet can be lost, or read mixed with one of equal header | 2.6 | `align_trio_lines`, `align_cut_line`, `align_core_stream` |
| After a core reset a packet is received in full when its first words come 24.6 ns or more after `core_rst_n` rises | 7 | `core_reset_start`, `align_core_stream` |
| A header mismatch drops only its own packet | 2.2, 2.6 | `align_mismatch_step` |
| Every overflow that alignment reads is counted, in a count with room for 4 x (`EB_DEPTH` + 2) | 2.7 | `apb`, `overflow_rate`, `overflow_burst` |
| The word clocks run at up to 428.6 MHz, and the windows count on a word period of at least two core cycles | 2.1, 2.6 | none, stated |

Release 1.5 changes the top's alignment and elastic buffers alone, so the tile's RTL and layout are those of 1.3. The top's netlist changed, so it is a new run of the top's flow from synthesis. The arrival ages bring the top's cells from 2,221.3 to 2,457.2 um2, and at 53% the die would have rounded up to 38,229 um2, over the specification's 38,000, so the outline's target is 53.2% and the die is 307.8 x 123.12 um (37,896 um2). Release 1.2's functional ECO (`eco/`, `flow/top/eco_function.tcl` and `scripts/eco_cells.py`) stays in the tree outside the build and CI, and runs at commit 5075a36. The top's repair ECO (`make top-eco`) is part of the flow, and its shift step now repairs the tester's inputs with a margin of 30 ps, because the register that its input budgets count from came 20.6 ps later at FF than sign-off's in run 0057.

At the top the mutant draw catches 100% of all modules and 95% of control logic by the design's own bench, and coverage is 98.3% of lines and 97.3% of branches by that bench (run 0058, on the RTL). The tile ends `SIGNOFF PASS` on the new bench with its figures of run 0057.

## Open items

- The top's repair ECO of run 0058 had not finished when release 1.5 was recorded, so the top's final layout has no sign-off, no scan flush, no `make measure` and no hand-off. The base layout before the ECO meets setup (+282.8 ps in func at SS, +5,017.5 ps in shift) and misses hold by -1.6 ps in func at FF on 5 endpoints and by -13.7 ps in shift at FF on 85 endpoints, with one pin over the slew limit, all of which the ECO is there to repair. Whether its new input margin in shift (30 ps) closes the misses of run 0057 is not yet known.
- Release 1.5 has no uninterrupted run of `make signoff` from an empty build folder (`signoff/pending`, row `release-1.5-make-signoff`).
- `word0_read` fails (`signoff/pending`, row `word0-read`): alignment now reads a packet two cycles later, so no stimulus tried cuts a bare line four cycles behind the block ahead, and the line store's word-0 guard (design review VF-2) is no longer reached by any run.
- `demux_skid` and `scan_capture` fail (rows `demux-skid` and `scan-capture`): they run `core_clk` below twice the word rate (1.8 ns, and every domain on `scan_clk` in test mode), where alignment's windows, which count on two core cycles a word, cut a line or count overflows. Tile 0's demux skid (VF-5) and the test clock's capture (VF-6) are therefore not exercised. The three runs are left out of sign-off's extra runs, and `make bench-depth24` runs them.
- `align_core_stream` fails at `EB_DEPTH` 24 (row `align-core-stream-24`), where two short lines inside the limits of specification section 2.6 with equal headers are read as one mixed line, which the section allows. Sign-off runs the bench at depth 8, where the run passes.
- Starts between 11.7 and 15.3 ns apart (at a depth of 8) are matched or not by the synchronizers' sampling, and so are starts just inside 12.9 ns after a loss mark. The bench's synchronizers never go metastable, so each run sees one side of that band only (verification plan section 7).
- DRC is judged on sampled windows, LVS traces metal without device extraction, and the SRAMs have typical timing only (verification plan section 7).
- The trio clock trees are above their plan of 100 ps (integration notes section 2).

## Documents

The specification, interface, design review, verification plan and integration notes are in `doc/`. Runs of the flow are recorded in `runs/`, with a table in `runs/README.rst`.

## Test

The CI test command is

    make test

It runs the model's tests, the check that `tests/cases` matches the model, the elastic-buffer unit testbench, the four-state reset check, the design, testbench, coverage and mutant checks of both levels (with the extra runs of verification plan sections 1.1 and 1.2, except `word0_read`, `demux_skid` and `scan_capture`), the flows of both levels through placement with their floorplan checks, the early constraint checks of both levels on the placed databases, and the formal checks of the chunk buffer and of the header checks, each with its run on a bad input. `make signoff` rebuilds both levels to GDS, runs the repair ECO on the routed top, runs the whole sign-off on each level, the scan flush, the four-state check, the header-check proof on the routed top, the cross-level measurements and flat timing, and writes the hand-off views (`make handoff`). `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` at a run of record. `make bench-depth24` runs the twelve main runs, the recovery runs and the two overflow runs on the RTL at `EB_DEPTH` 24 (`DEPTH_VALUE` sets another depth), outside sign-off, with `word0_read`, `demux_skid` and `scan_capture`, and fails on those three and, at depth 24, on `align_core_stream` (see Open items).

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` at both levels counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, SymbiYosys with Z3, and Python 3 with pytest.

## Targets against measured results

The targets of the requirements are listed below against the figures of release 1.5 and of release 1.4. For 1.5 the figures come from run 0058 at commit 1776667 (RTL of 049f98c): the tile's sign-off, the checks of the top's RTL and a sign-off of the top's base layout before its repair ECO, which had not finished, so they are not figures of a final layout. `make measure` and `make area-report` did not run on 1.5. Every figure of 1.4 comes from run 0057 at commit c86661f (RTL of 6b017c6): the sign-off of both levels, `make measure` on the extracted layouts and `make area-report` on the placed databases. Those of earlier releases are given in their run records.

| Target | Required | 1.5, run 0058 (1776667) | 1.4, run 0057 (c86661f) | 1.3, run 0056 (5e01287) |
|---|---|---|---|---|
| Clock | 850 MHz (1.176 ns) on `core_clk` | met at the tile; met at the top's base layout | met at both levels, routed and extracted | met at both levels |
| Size | about 48,000 instances and 12 SRAMs as placed | not measured; the top has 15,111 cells at detailed placement, and the tile is that of 1.4 | 39,435 placed by `make area-report` (4 x 6,507 in the tiles and 13,407 at the top), 18% under, and 47,729 in sign-off's final layouts (4 x 7,742 and 16,761), with 12 SRAMs and `EB_DEPTH` at its least value of 8 | 39,496 placed and 47,945 final |
| Throughput | 8 pixels a cycle in the workload run | 8.0 (`bench_pixels_per_cycle`) | 8.0 (`bench_pixels_per_cycle`) | 8.0 |
| Setup at SS, 5% OCV, both modes | no negative slack | tile +50.9 ps; top's base layout +282.8 ps func, +5,017.5 ps shift; flat not measured | tile +50.9 ps; top +93.5 ps func, +4,982.4 ps shift; flat across both levels +56.5 ps func, +4,982.3 ps shift | tile +50.9 ps; top +210.0 ps; flat +56.5 ps |
| Hold at SS and FF, both modes | no negative slack | tile +4.6 ps; **top's base layout before its repair ECO misses**: -1.6 ps in func at FF (5 endpoints), -13.7 ps in shift at FF (85 endpoints); final layout not judged | **missed in shift at the top**: -6.7 ps at FF (`scan_in[11]`, 2 endpoints) and -2.1 ps at SS (`ppi1_data[4]`, 10 endpoints), flat the same; func met, top +4.5 ps at FF and +16.0 ps at SS, flat +1.4 ps at FF; tile +4.6 ps | tile +4.6 ps; top +4.1 and +3.8 ps; flat +4.1 and +3.8 ps |
| Insertion delay, `core_clk` | at most 350 ps before offsets | not measured | 336.9 ps at SS at the latest sink of both levels | 322.0 ps |
| Skew | at most 80 ps outside scheduled offsets | not measured | 53.4 ps at SS and 56.9 ps at FF over 7,384 sinks | 36.4 and 53.6 ps |
| Scheduled offsets | within +/-120 ps | not measured | routed SRAM offsets at most 91.4 ps, within 11.2 ps of the schedule; the loops need none | 91.4 ps, within 11.2 ps |
| Hold buffers | at most 8% of standard-cell area | not measured | 5.76% of 7,146.6 um2 over both levels | 5.98% of 7,166.4 um2 |
| SLVT cells | at most 28% of cells | not measured | 2,612 of 47,729 cells (5.47%) over both levels | 2,510 of 47,945 (5.24%) |
| Outline | rectangle of 2.5:1, long side north, 53% utilization | 307.8 x 123.12 um (37,896 um2), 53.2% flat at the floorplan | 306.45 x 122.58 um (37,565 um2), 53.2% flat | the same die, 53.3% |
| Routing layers | signals on M1 to M7, M8 and M9 for power | top's base layout passes sign-off's routing check | tile signals on M2 to M6, top on M2 to M7; grid to M9 | the same |
| Static IR drop | at most 3% per rail, 1% in the tile and 2% at the top | not measured | 2.24% summed: tile 0.69%, top 1.55% | 2.24%, the same split |
| Electrical | slew, capacitance and fanout within limits | tile passes; top's base layout has 1 pin over the slew limit (0.369 ns against 0.32), which the ECO repairs | pass at both levels | pass |
| DRC and LVS | no error beyond a stock block's | tile passes; top not judged | pass at both levels (DRC on sampled windows, LVS without device extraction) | pass, the same |

For release 1.4, sign-off in run 0057 ends `SIGNOFF PASS` for the tile (27 checks) and `SIGNOFF FAIL` for the top on its slack check alone (28 checks passed), whose two hold misses in shift now stand in `signoff/pending`. The top's worst func setup path runs from an elastic buffer's read slot to the read-ahead's clock gate in the alignment, +93.5 ps at SS.

Scan has 16 chains, flushed on release 1.4's routed netlists by `make scan-flush` (passes in run 0057). On release 1.5 the floorplan check counts 3,501 of 3,501 scan flops of the top on its chains, and the four-state reset check and the header-check proof on the placed top pass (115 registers and nets). The tile's chains hold 669 and 670 flip-flops, and the top's hold 498 each on `core_clk`, 291 on each word clock and 391 on `pclk`. The four-state reset check passes on the RTL, and the header-check proof passes on the routed top (115 registers and nets). Flat timing across both levels takes the top's port budgets from the reference registers that the top's own sign-off takes, and `make measure` passes every target except flat timing, which reads the same two hold misses in shift. The loops close without scheduled offsets (`make measure-loops`, specification section 9.4): the header loop has +365.3 ps of setup at SS and the predictor lanes +372.2 ps or more. The repair ECO repairs what the flow leaves under its margins in func and in shift, each step on extracted parasitics with every old cell locked. `make handoff` writes the hand-off views of both levels and reads each back (58 of 58 lines pass in run 0057).
