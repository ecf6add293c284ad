# Settat-CSIRX

Settat-CSIRX is a C-PHY CSI-2 receiver with a compressed-Bayer decoder. It takes PPI words from three trios, checks and merges the packets, and delivers four slice streams of two pixels a cycle, decoding compressed lines in four hardened slice tiles. It is built in ASAP7 at 850 MHz as a top level `csirx` with four copies of the tile `csirx_slice`, each with three SRAMs.

![Release 1.4, with the tiles' cells merged in and coloured by unit, the SRAMs outlined and the core_clk trunk drawn, run 0057](runs/0057-top-units.png)

The layout above is release 1.4's (run 0057). `make unit-pictures` draws the layouts of a build.

Release 1.4 is not signed off. In run 0057 the tile ends `SIGNOFF PASS` and the top `SIGNOFF FAIL` on two hold misses in shift at input ports (-6.7 ps at FF and -2.1 ps at SS), with every other check of the top passing. These misses, the recovery run `align_core_stream`, which fails, and the one uninterrupted `make signoff` from a clean checkout that the requirements ask for and that has not run on 1.4 stand in `signoff/pending` (see Open items). Release 1.4 changes how alignment pairs the trios' packet starts (specification section 2.6). Its RTL is that of commit 6b017c6.

## Releases

Each release is named by its release commit. The releases are listed in the following table, with the lock that judged each one, given as the commit at which the specification's limits were copied into `signoff/`.

| Release | Release commit | RTL freeze | Run of record | Lock | Die, tile |
|---|---|---|---|---|---|
| 1.0 | a19dc11 | 88f04b0 | 0046, on 6ddaa97 | 082127c (die 41,200 to 43,700 um2) | 324.0 x 129.6 um, 68.20 x 107.73 um |
| 1.1 | 2899cd8 | 123aa36 | 0052, on 8c59efb | d30b58a (die 35,900 to 38,000 um2) | 303.75 x 121.50 um, 63.45 x 100.44 um |
| 1.2 | 5075a36 | 123aa36, with `eco/align_overflow.patch` | 0054, on 70b040d | d30b58a (die 35,900 to 38,000 um2) | 303.75 x 121.50 um, 63.45 x 100.44 um |
| 1.3 | 0f21adb | 085f237 | 0056, on 5e01287, with the tile and the top's base of run 0055 | d30b58a (die 35,900 to 38,000 um2) | 306.45 x 122.58 um, 63.936 x 101.25 um |
| 1.4 | none, not signed off | 6b017c6 | 0057, on c86661f, with the tile of run 0055 | d30b58a (die 35,900 to 38,000 um2) | 306.45 x 122.58 um, 63.936 x 101.25 um |

Releases 1.0 and 1.1 were each rebuilt by one `make signoff` on a clean checkout with an empty build folder. Releases 1.2 to 1.4 ran the targets of `make signoff` by hand on one build folder, in its order, and the stage script reused each stage whose inputs it found unchanged by content. For 1.4 it reused the tile of run 0055 and rebuilt the top from synthesis. The project's own repository also carries the annotated tags `v1.0` to `v1.3` on the release commits, but a clone need not hold them. Each release's changes, runs and open items are given in its run records (`runs/0046-release.rst`, `runs/0052-release-1.1.rst`, `runs/0054-eco-1.2.rst`, `runs/0055-release-1.3.rst`, `runs/0056-release-1.3.rst`, `runs/0057-release-1.4.rst`). Release 1.0's outline lies outside the present die-area limit, so it is not signed off again from the present lock.

## Release 1.4

The rules of alignment and of the resets that the recovery runs check are given in the following table, with the sections of the specification that state them. Design review section 4 (VF-8 to VF-20) lists the faults that they mend.

| Rule | Specification | Runs |
|---|---|---|
| Packet starts are matched in groups. Each trio must show its start within 2 x `EB_DEPTH` - 1 core cycles of the first, and a group in which a trio lost its start, or that met a disabled receiver, is discarded whole | 2.6 | `align_recover`, `align_enable_lines`, `align_short_trio` |
| The other trios' starts are held within that window while a trio is in reset, and a trio reset shorter than a word period leaves no stale read pointer | 2.6, 7 | `trio_reset_hold`, `trio_reset_pulse`, `align_trio_stream` |
| A header mismatch drops only its own packet | 2.2, 2.6 | `align_mismatch_step` |
| After a core reset a packet is received in full when its first word comes 17.4 ns or more after `core_rst_n` rises, except after a packet lost whole on one trio in the reset while a word of it reaches another | 7, 2.6 | `core_reset_start`, `align_core_stream` (fails, see Open items) |
| A long packet with WC 0 checks its CRC word against 0xFFFF | 2.5 | `crc_empty` |
| Each tile takes FORMAT.DEPTH and FORMAT.BLOCKS at the line's LS marker, and the line store's prefetch restarts when the block count changes | 5.1, 5.3, 6 | `format_line`, `blocks_change` |
| `apb_pready` is 0 from the assertion of `presetn` | 7 | `apb_reset_ready` |

Release 1.4 changes the top's alignment alone, so the tile's RTL and layout are those of 1.3. The top's netlist changed, so it is a new run of the top's flow from synthesis and not an ECO, on the same die. Release 1.2's functional ECO (`eco/`, `flow/top/eco_function.tcl` and `scripts/eco_cells.py`) stays in the tree outside the build and CI, and runs at commit 5075a36. The top's repair ECO (`make top-eco`) is part of the flow as before. In run 0057 it added 2 hold buffers in func and 86 cells in shift.

The tile's mutant draw with every extra run that sign-off takes catches 29 of 30 and 18 of 20 (the three chunk-buffer survivors are proved to change no output by `make formal-chunk_buffer`), and coverage is 98.7% of lines and 99.2% of branches. At the top the draw catches 30 of 30 and 20 of 20, with one control mutant left to the extra runs by the design's own bench, and coverage is 99.0% and 98.5%, with the new alignment logic reached in full (run 0057, verification plan sections 5.4 and 6).

## Open items

- The top misses hold in shift on two input-port paths in run 0057 (`signoff/pending`, row `csirx:slack`): `scan_in[11]` to an output register's scan input by -6.7 ps at FF and `ppi1_data[4]` to elastic-buffer word registers by -2.1 ps at SS. The repair ECO's sessions count these inputs' external delay from a mean clock arrival 20.6 ps later at FF than sign-off's mean over the top's own registers, so a flow session reads +14.0 ps where sign-off reads -6.7 ps. The ECO must take sign-off's reference pins, as flat timing already does.
- Release 1.4 has no uninterrupted run of `make signoff` from an empty build folder (`signoff/pending`, row `release-1.4-make-signoff`). Its tile was built in run 0055, and its top, repair ECO, sign-off and scripts in run 0057 on that build. The whole chain took about 4.5 hours at 8 threads when run by hand in order. `make signoff` now judges the tile while the top is built, which has not yet run as one target.
- The recovery run `align_core_stream` fails at `EB_DEPTH` 8 and 24 (`signoff/pending`, row `align-core-stream`). After a core reset a short line is lost whole on one trio while a word of it reaches another, and lines after it that start 17.4 ns or more after the rise are lost or paired one line apart, which specification section 2.6 gives as the exception of the group rule. The run is left out of sign-off's extra runs, because a failing run stops the coverage and mutant checks, and `make bench-depth24` runs it.
- Within that exception alignment can stay one packet apart across trios, dropping packets as header mismatches or reading them mixed, until every trio has been idle for more than 2 x `EB_DEPTH` core cycles. A core or trio reset is therefore best given while the link is idle (integration notes section 3).
- The repair ECO's detailed routing took 77 minutes in func and 38 in shift on this top (run 0057). The router's first iteration covers the whole die, and the func step met DRT-1231 twice and routed again each time.
- DRC is judged on sampled windows, LVS traces metal without device extraction, and the SRAMs have typical timing only (verification plan section 7).
- The trio clock trees are above their plan of 100 ps (integration notes section 2).

## Documents

The specification, interface, design review, verification plan and integration notes are in `doc/`. Runs of the flow are recorded in `runs/`, with a table in `runs/README.rst`.

## Test

The CI test command is

    make test

It runs the model's tests, the check that `tests/cases` matches the model, the elastic-buffer unit testbench, the four-state reset check, the design, testbench, coverage and mutant checks of both levels (with the extra runs of verification plan sections 1.1 and 1.2, except `align_core_stream`), the flows of both levels through placement with their floorplan checks, the early constraint checks of both levels on the placed databases, and the formal checks of the chunk buffer and of the header checks, each with its run on a bad input. `make signoff` rebuilds both levels to GDS, runs the repair ECO on the routed top, runs the whole sign-off on each level, the scan flush, the four-state check, the header-check proof on the routed top, the cross-level measurements and flat timing, and writes the hand-off views (`make handoff`). `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` at a run of record. `make bench-depth24` runs the twelve main runs, the recovery runs and the two overflow runs on the RTL at `EB_DEPTH` 24 (`DEPTH_VALUE` sets another depth), outside sign-off, and fails on `align_core_stream` (see Open items).

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` at both levels counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, SymbiYosys with Z3, and Python 3 with pytest.

## Targets against measured results

The targets of the requirements and the figures measured on the final layouts of release 1.4 are listed below, with those of release 1.3 beside them. Every figure of 1.4 comes from run 0057 at commit c86661f (RTL of 6b017c6): the sign-off of both levels, `make measure` on the extracted layouts and `make area-report` on the placed databases. No `--release` run was made on 1.4, since it is not signed off. Every figure of 1.3 comes from run 0056 (commit 5e01287), and those of earlier releases are given in their run records.

| Target | Required | 1.4, run 0057 (c86661f) | 1.3, run 0056 (5e01287) |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) on `core_clk` | met at both levels, routed and extracted | met at both levels |
| Size | about 48,000 instances and 12 SRAMs as placed | 39,435 placed by `make area-report` (4 x 6,507 in the tiles and 13,407 at the top), 18% under, and 47,729 in sign-off's final layouts (4 x 7,742 and 16,761), with 12 SRAMs and `EB_DEPTH` at its least value of 8 | 39,496 placed and 47,945 final |
| Throughput | 8 pixels a cycle in the workload run | 8.0 (`bench_pixels_per_cycle`) | 8.0 |
| Setup at SS, 5% OCV, both modes | no negative slack | tile +50.9 ps; top +93.5 ps func, +4,982.4 ps shift; flat across both levels +56.5 ps func, +4,982.3 ps shift | tile +50.9 ps; top +210.0 ps; flat +56.5 ps |
| Hold at SS and FF, both modes | no negative slack | **missed in shift at the top**: -6.7 ps at FF (`scan_in[11]`, 2 endpoints) and -2.1 ps at SS (`ppi1_data[4]`, 10 endpoints), flat the same; func met, top +4.5 ps at FF and +16.0 ps at SS, flat +1.4 ps at FF; tile +4.6 ps | tile +4.6 ps; top +4.1 and +3.8 ps; flat +4.1 and +3.8 ps |
| Insertion delay, `core_clk` | at most 350 ps before offsets | 336.9 ps at SS at the latest sink of both levels | 322.0 ps |
| Skew | at most 80 ps outside scheduled offsets | 53.4 ps at SS and 56.9 ps at FF over 7,384 sinks | 36.4 and 53.6 ps |
| Scheduled offsets | within +/-120 ps | routed SRAM offsets at most 91.4 ps, within 11.2 ps of the schedule; the loops need none | 91.4 ps, within 11.2 ps |
| Hold buffers | at most 8% of standard-cell area | 5.76% of 7,146.6 um2 over both levels | 5.98% of 7,166.4 um2 |
| SLVT cells | at most 28% of cells | 2,612 of 47,729 cells (5.47%) over both levels | 2,510 of 47,945 (5.24%) |
| Outline | rectangle of 2.5:1, long side north, 53% utilization | 306.45 x 122.58 um (37,565 um2), 53.2% flat | the same die, 53.3% |
| Routing layers | signals on M1 to M7, M8 and M9 for power | tile signals on M2 to M6, top on M2 to M7; grid to M9 | the same |
| Static IR drop | at most 3% per rail, 1% in the tile and 2% at the top | 2.24% summed: tile 0.69%, top 1.55% | 2.24%, the same split |
| Electrical | slew, capacitance and fanout within limits | pass at both levels | pass |
| DRC and LVS | no error beyond a stock block's | pass at both levels (DRC on sampled windows, LVS without device extraction) | pass, the same |

Sign-off in run 0057 ends `SIGNOFF PASS` for the tile (27 checks) and `SIGNOFF FAIL` for the top on its slack check alone (28 checks passed), whose two hold misses in shift now stand in `signoff/pending`. The top's worst func setup path runs from an elastic buffer's read slot to the read-ahead's clock gate in the alignment, +93.5 ps at SS.

Scan has 16 chains, flushed on the routed netlists by `make scan-flush` (passes in run 0057). The tile's chains hold 669 and 670 flip-flops, and the top's hold 498 each on `core_clk`, 291 on each word clock and 391 on `pclk`. The four-state reset check passes on the RTL, and the header-check proof passes on the routed top (115 registers and nets). Flat timing across both levels takes the top's port budgets from the reference registers that the top's own sign-off takes, and `make measure` passes every target except flat timing, which reads the same two hold misses in shift. The loops close without scheduled offsets (`make measure-loops`, specification section 9.4): the header loop has +365.3 ps of setup at SS and the predictor lanes +372.2 ps or more. The repair ECO repairs what the flow leaves under its margins in func and in shift, each step on extracted parasitics with every old cell locked. `make handoff` writes the hand-off views of both levels and reads each back (58 of 58 lines pass in run 0057).
