# Settat-CSIRX

Settat-CSIRX is a C-PHY CSI-2 receiver with a compressed-Bayer decoder. It takes PPI words from three trios, checks and merges the packets, and delivers four slice streams of two pixels a cycle, decoding compressed lines in four hardened slice tiles. It is built in ASAP7 at 850 MHz as a top level `csirx` with four copies of the tile `csirx_slice`, each with three SRAMs.

![Release 1.2, with the tiles' cells merged in and coloured by unit, the SRAMs outlined and the core_clk trunk drawn, run 0054](runs/0054-top-units.png)

The layout above is release 1.2's, the last top that has been signed off. `make unit-pictures` draws the layouts of a build.

Release 1.2 is the last signed-off release (run 0054). Release 1.3 mends eight faults of 1.2 that the recovery runs of the verification plan (section 1.2) show, each on legal input at the ports. Its RTL is that of commit 085f237, on which every run of the bench, the extra runs and the recovery runs pass at `EB_DEPTH` 8 and 24. Its tile has been built to GDS and signed off (`SIGNOFF PASS`, 27 checks, run 0055). Its top has been rebuilt through routing, and the top's repair ECO, its sign-off and the checks that follow it had not ended in run 0055 (`signoff/pending`, row `release-1.3-top`). Release 1.3 is therefore not yet signed off.

## Releases

Each release is named by its release commit, and is rebuilt by `make signoff` on a clean checkout of that commit with an empty build folder. The releases are listed in the following table, with the lock that judged each one, given as the commit at which the specification's limits were copied into `signoff/`.

| Release | Release commit | RTL freeze | Run of record | Lock | Die, tile |
|---|---|---|---|---|---|
| 1.0 | a19dc11 | 88f04b0 | 0046, on 6ddaa97 | 082127c (die 41,200 to 43,700 um2) | 324.0 x 129.6 um, 68.20 x 107.73 um |
| 1.1 | 2899cd8 | 123aa36 | 0052, on 8c59efb | d30b58a (die 35,900 to 38,000 um2) | 303.75 x 121.50 um, 63.45 x 100.44 um |
| 1.2 | 5075a36 | 123aa36, with `eco/align_overflow.patch` | 0054, on 70b040d | d30b58a (die 35,900 to 38,000 um2) | 303.75 x 121.50 um, 63.45 x 100.44 um |
| 1.3, not signed off | none yet | 085f237 | 0055, on 085f237 (tile only) | d30b58a (die 35,900 to 38,000 um2) | 306.45 x 122.58 um, 63.936 x 101.25 um |

The project's own repository also carries the annotated tags `v1.0`, `v1.1` and `v1.2` on these commits, but a clone need not hold them, so the documents name each release by its commit. Each release's changes, runs and open items are given in its run records (`runs/0046-release.rst`, `runs/0052-release-1.1.rst`, `runs/0054-eco-1.2.rst`). Release 1.0's outline lies outside the present die-area limit, so it is not signed off again from the present lock.

## Release 1.3

The rules that release 1.3 meets where 1.2 did not are given in the following table, with the sections of the specification that state them and the recovery runs that check them. Design review section 4 (VF-8 to VF-15) lists the faults.

| Rule | Specification | Run |
|---|---|---|
| A held packet start is given up at a full buffer of its own packet, after 1,024 core cycles or at a disable, and after a disable, a reset or an overflow a header mismatch brings the trios back in step | 2.6 | `align_recover` |
| The other trios' starts are held while a trio is in reset, and a trio reset shorter than a word period leaves no stale read pointer | 2.6, 7 | `trio_reset_hold`, `trio_reset_pulse` |
| A long packet with WC 0 checks its CRC word against 0xFFFF | 2.5 | `crc_empty` |
| Each tile takes FORMAT.DEPTH and FORMAT.BLOCKS at the line's LS marker, and the line store's prefetch restarts when the block count changes | 5.1, 5.3, 6 | `format_line`, `blocks_change` |
| `apb_pready` is 0 from the assertion of `presetn` | 7 | `apb_reset_ready` |
| After a core reset a packet is received in full when its first word comes 17.4 ns or more after `core_rst_n` rises | 7 | `core_reset_start` |

The tile's RTL changed and its cell area grew from 1,073.0 to 1,145.7 um2, and the outlines of both levels follow the netlist, so 1.3 is a new run of the flow and not an ECO. Release 1.2's functional ECO (`eco/`, `flow/top/eco_function.tcl` and `scripts/eco_cells.py`) stays in the tree outside the build and CI, and runs at commit 5075a36. The top's repair ECO (`make top-eco`) is part of the flow as before.

In run 0055 the tile was built by `make signoff` on a clean checkout of commit 6c29c58, whose tile RTL, constraints and flow are those of 085f237, and that run was stopped once the top's RTL needed more work. The top was then rebuilt by `make top-clean top-eco` at 085f237. The tile's figures against those of 1.2 are given in the following table. After the top's clock tree and its repair, the flow's own timing of the top reads +219.6 ps of setup at SS and +4.4 ps of hold at FF.

| Figure | 1.2 (run 0054) | 1.3 (run 0055) |
|---|---|---|
| Tile sign-off | `SIGNOFF PASS`, 26 checks | `SIGNOFF PASS`, 27 checks |
| Tile setup at SS, func | +41.4 ps | +50.9 ps |
| Tile hold at FF, func and shift | +4.7 ps | +4.6 ps |
| Tile cells and area in the final layout | 7,358, 1,073.0 um2 | 7,742, 1,145.7 um2 |
| Tile outline | 63.45 x 100.44 um | 63.936 x 101.25 um |
| Tile registers | 1,227 | 1,339 |
| Tile IR drop | 0.75% | 0.69% |
| Top die | 303.75 x 121.50 um | 306.45 x 122.58 um (37,564 um2) |

The tile's mutant draw with every extra run catches 29 of 30 and 18 of 20 (the three chunk-buffer survivors are proved to change no output by `make formal-chunk_buffer`), and coverage is 98.7% of lines and 99.2% of branches. At the top the draw on the RTL of 085f237 catches 30 of 30 and 20 of 20, and coverage is 99.0% and 98.4% (verification plan sections 5.4 and 6).

## Open items

- The top of 1.3 has not been signed off: its repair ECO was still routing when run 0055 ended, so its sign-off, the scan flush, the four-state check on the final netlist, the routed header-check proof, `make measure` and the hand-off views of 1.3 were not run (`signoff/pending`, row `release-1.3-top`). The next run is one `make signoff SIGNOFF_FLAGS=--record` of the release commit.
- The ECO's detailed routing can take over twenty minutes a step on this top, since its DRT-1231 retry routes every wire again (run 0055).
- Alignment can pair consecutive packets with equal headers across trios until a mismatch or an idle gap brings it back in step after a disable, reset or overflow. They are counted as payload CRC errors (specification section 2.6).
- DRC is judged on sampled windows, LVS traces metal without device extraction, and the SRAMs have typical timing only (verification plan section 7).
- The trio clock trees are above their plan of 100 ps (integration notes section 2).

## Documents

The specification, interface, design review, verification plan and integration notes are in `doc/`. Runs of the flow are recorded in `runs/`, with a table in `runs/README.rst`.

## Test

The CI test command is

    make test

It runs the model's tests, the check that `tests/cases` matches the model, the elastic-buffer unit testbench, the four-state reset check, the design, testbench, coverage and mutant checks of both levels (with the extra runs of verification plan sections 1.1 and 1.2), the flows of both levels through placement with their floorplan checks, the early constraint checks of both levels on the placed databases, and the formal checks of the chunk buffer and of the header checks, each with its run on a bad input. `make signoff` rebuilds both levels to GDS, runs the repair ECO on the routed top, runs the whole sign-off on each level, the scan flush, the four-state check, the header-check proof on the routed top, the cross-level measurements and flat timing, and writes the hand-off views (`make handoff`). `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` at a run of record. `make bench-depth24` runs the twelve main runs and the recovery runs on the RTL at `EB_DEPTH` 24, outside sign-off.

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` at both levels counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, SymbiYosys with Z3, and Python 3 with pytest.

## Targets against measured results

The targets of the requirements and the figures measured on the final layouts of the last signed-off release are listed below. The figures of 1.3 are those of the table in the Release 1.3 section above, since its top has not been signed off. Every figure of 1.2 comes from run 0054, the build of commit 70b040d, through the sign-off of both levels, `make measure` on the extracted layouts and the `--release` runs. The placed count of `make area-report` is that of the routed base, which 1.2 shares with 1.1 (run 0052). Every figure of 1.0 comes from run 0046 (commit 6ddaa97), and 1.1's are given in run 0052's record.

| Target | Required | 1.2, run 0054 (70b040d) | 1.0, run 0046 (6ddaa97) |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) on `core_clk` | met at both levels, routed and extracted | met at both levels |
| Size | about 48,000 instances and 12 SRAMs as placed | 37,911 placed by `make area-report` (4 x 6,193 in the tiles and 13,139 at the top, run 0052), 21% under, and 45,885 in sign-off's final layouts (4 x 7,358 and 16,453), with 12 SRAMs and `EB_DEPTH` at its least value of 8 | 4 x 12,446 in the tiles and 21,718 at the top (sign-off's count), 71,502, 49% over |
| Throughput | 8 pixels a cycle in the workload run | 8.0 (`bench_pixels_per_cycle`) | 8.0 |
| Setup at SS, 5% OCV, both modes | no negative slack | tile +41.4 ps; top +168.2 ps func, +5,077.2 ps shift; flat across both levels +46.7 ps func, +5,081.0 ps shift | tile +129.9 ps; top +123.4 ps func; flat +123.4 ps |
| Hold at SS and FF, both modes | no negative slack | tile +4.7 ps; top +3.1 ps func and +2.9 ps shift at FF; flat +3.1 ps func and +2.9 ps shift | tile +2.8 ps; top +2.3 and +3.9 ps; flat +2.3 and +2.8 ps |
| Insertion delay, `core_clk` | at most 350 ps before offsets | 324.3 ps at SS at the latest sink of both levels | 322.3 ps |
| Skew | at most 80 ps outside scheduled offsets | 49.6 ps at SS and 56.1 ps at FF over 6,919 sinks | 41.8 and 44.4 ps |
| Scheduled offsets | within +/-120 ps | routed SRAM offsets at most 85.3 ps, within 7.3 ps of the schedule; the loops need none | 88.3 ps, within 12.2 ps |
| Hold buffers | at most 8% of standard-cell area | 5.98% of 6,807.9 um2 over both levels | 3.34% |
| SLVT cells | at most 28% of cells | 2,295 of 45,885 cells (5.00%) over both levels | 3.54% |
| Outline | rectangle of 2.5:1, long side north, 53% utilization | 303.75 x 121.50 um (36,906 um2), 53.2% flat | 324.0 x 129.6 um (41,990 um2), 53.7% |
| Routing layers | signals on M1 to M7, M8 and M9 for power | tile signals on M2 to M6, top on M2 to M7; grid to M9 | the same |
| Static IR drop | at most 3% per rail, 1% in the tile and 2% at the top | 2.35% summed: tile 0.75%, top 1.60% | 2.55%: tile 0.93%, top 1.62% |
| Electrical | slew, capacitance and fanout within limits | pass at both levels | pass |
| DRC and LVS | no error beyond a stock block's | pass at both levels (DRC on sampled windows, LVS without device extraction) | pass, the same |

Scan has 16 chains, flushed on the routed netlists by `make scan-flush` (passes in run 0054; the tile's chains hold 613 and 614 flip-flops, and the top's chain 8 holds 495 with the ECO's two flops). The four-state reset check passes on the RTL with the ECO's fix. Flat timing across both levels takes the top's port budgets from the reference registers that the top's own sign-off takes. The loops close without scheduled offsets (`make measure-loops`, specification section 9.4). In 1.2 the scripted ECO applied the fixes of `eco/` to the routed base and then repaired what was left in func and in shift, each step on extracted parasitics with every old cell locked. `make handoff` writes the hand-off views of both levels and reads each back (58 of 58 lines pass in run 0054).
