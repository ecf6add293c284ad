# Settat-CSIRX

Settat-CSIRX is a C-PHY CSI-2 receiver with a compressed-Bayer decoder. It takes PPI words from three trios, checks and merges the packets, and delivers four slice streams of two pixels a cycle, decoding compressed lines in four hardened slice tiles. It is built in ASAP7 at 850 MHz as a top level `csirx` with four copies of the tile `csirx_slice`, each with three SRAMs.

![Release 1.3, with the tiles' cells merged in and coloured by unit, the SRAMs outlined and the core_clk trunk drawn, run 0056](runs/0056-top-units.png)

The layout above is release 1.3's (run 0056). `make unit-pictures` draws the layouts of a build.

Release 1.3 passes sign-off. Both levels end `SIGNOFF PASS` in run 0056 (tile 27 checks, top 29, the lock included), so do the `--release` runs on the same build (tile 28, top 30, with the record compared), and the scan flush, the four-state check, the routed header-check proof, `make measure` and the hand-off pass on the same build. Release 1.3 mends eight faults of 1.2 that the recovery runs of the verification plan (section 1.2) show, each on legal input at the ports. Its RTL is that of commit 085f237. Its stages were built in two runs on one build folder, so the one uninterrupted `make signoff` from a clean checkout that the requirements ask for has not yet run on 1.3 (see Open items).

## Releases

Each release is named by its release commit. The releases are listed in the following table, with the lock that judged each one, given as the commit at which the specification's limits were copied into `signoff/`.

| Release | Release commit | RTL freeze | Run of record | Lock | Die, tile |
|---|---|---|---|---|---|
| 1.0 | a19dc11 | 88f04b0 | 0046, on 6ddaa97 | 082127c (die 41,200 to 43,700 um2) | 324.0 x 129.6 um, 68.20 x 107.73 um |
| 1.1 | 2899cd8 | 123aa36 | 0052, on 8c59efb | d30b58a (die 35,900 to 38,000 um2) | 303.75 x 121.50 um, 63.45 x 100.44 um |
| 1.2 | 5075a36 | 123aa36, with `eco/align_overflow.patch` | 0054, on 70b040d | d30b58a (die 35,900 to 38,000 um2) | 303.75 x 121.50 um, 63.45 x 100.44 um |
| 1.3 | 0f21adb | 085f237 | 0056, on 5e01287, with the tile and the top's base of run 0055 | d30b58a (die 35,900 to 38,000 um2) | 306.45 x 122.58 um, 63.936 x 101.25 um |

Releases 1.0 and 1.1 were each rebuilt by one `make signoff` on a clean checkout with an empty build folder. Releases 1.2 and 1.3 ran the targets of `make signoff` by hand on one build folder, in its order. For 1.3 the stage script compared every stage's inputs by content, found the tile, its views and the top's base of run 0055 unchanged at 5e01287, and started at the top's repair ECO. The project's own repository also carries the annotated tags `v1.0` to `v1.3` on the release commits, but a clone need not hold them. Each release's changes, runs and open items are given in its run records (`runs/0046-release.rst`, `runs/0052-release-1.1.rst`, `runs/0054-eco-1.2.rst`, `runs/0055-release-1.3.rst`, `runs/0056-release-1.3.rst`). Release 1.0's outline lies outside the present die-area limit, so it is not signed off again from the present lock.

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

The tile's RTL changed and its cell area grew from 1,073.0 to 1,145.7 um2, and the outlines of both levels follow the netlist, so 1.3 is a new run of the flow and not an ECO. Release 1.2's functional ECO (`eco/`, `flow/top/eco_function.tcl` and `scripts/eco_cells.py`) stays in the tree outside the build and CI, and runs at commit 5075a36. The top's repair ECO (`make top-eco`) is part of the flow as before. In run 0056 it added one hold buffer in func and 178 cells in shift.

The tile's mutant draw with every extra run catches 29 of 30 and 18 of 20 (the three chunk-buffer survivors are proved to change no output by `make formal-chunk_buffer`), and coverage is 98.7% of lines and 99.2% of branches. At the top the draw catches 30 of 30 and 20 of 20, and coverage is 99.0% and 98.4% (verification plan sections 5.4 and 6).

## Open items

- Release 1.3 has no uninterrupted run of `make signoff` from an empty build folder. Its tile was built by such a run of commit 6c29c58 (tile files equal to 085f237's), which was stopped in the top's clock tree, its top's base by `make top-clean top-eco` at 085f237 (run 0055), and the ECO, sign-off and scripts ran at 5e01287 on that build (run 0056). The whole chain takes about 4.5 hours at 8 threads.
- The repair ECO's detailed routing took 62 minutes in func and 41 in shift on this top. The router's first iterations cover the whole die, and the base routing as read back from its database carries 391 router markers that last through all 64 iterations of the func step (run 0056). Sign-off's rule check reads 0 violations.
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

The targets of the requirements and the figures measured on the final layouts of release 1.3 are listed below, with those of release 1.2 beside them. Every figure of 1.3 comes from run 0056 on 5e01287: the sign-off of both levels, `make measure` on the extracted layouts, `make area-report` on the placed databases and the `--release` runs. Every figure of 1.2 comes from run 0054 (commit 70b040d), and those of 1.0 and 1.1 are given in the records of runs 0046 and 0052.

| Target | Required | 1.3, run 0056 (5e01287) | 1.2, run 0054 (70b040d) |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) on `core_clk` | met at both levels, routed and extracted | met at both levels |
| Size | about 48,000 instances and 12 SRAMs as placed | 39,496 placed by `make area-report` (4 x 6,507 in the tiles and 13,468 at the top), 18% under, and 47,945 in sign-off's final layouts (4 x 7,742 and 16,977), with 12 SRAMs and `EB_DEPTH` at its least value of 8 | 37,911 placed (run 0052) and 45,885 final |
| Throughput | 8 pixels a cycle in the workload run | 8.0 (`bench_pixels_per_cycle`) | 8.0 |
| Setup at SS, 5% OCV, both modes | no negative slack | tile +50.9 ps; top +210.0 ps func, +5,054.1 ps shift; flat across both levels +56.5 ps func, +5,061.8 ps shift | tile +41.4 ps; top +168.2 ps; flat +46.7 ps |
| Hold at SS and FF, both modes | no negative slack | tile +4.6 ps; top +4.1 ps func and +3.8 ps shift at FF; flat +4.1 ps func and +3.8 ps shift at FF, +10.7 and +6.4 ps at SS | tile +4.7 ps; top +3.1 and +2.9 ps; flat +3.1 and +2.9 ps |
| Insertion delay, `core_clk` | at most 350 ps before offsets | 322.0 ps at SS at the latest sink of both levels | 324.3 ps |
| Skew | at most 80 ps outside scheduled offsets | 36.4 ps at SS and 53.6 ps at FF over 7,394 sinks | 49.6 and 56.1 ps |
| Scheduled offsets | within +/-120 ps | routed SRAM offsets at most 91.4 ps, within 11.2 ps of the schedule; the loops need none | 85.3 ps, within 7.3 ps |
| Hold buffers | at most 8% of standard-cell area | 5.98% of 7,166.4 um2 over both levels | 5.98% of 6,807.9 um2 |
| SLVT cells | at most 28% of cells | 2,510 of 47,945 cells (5.24%) over both levels | 2,295 of 45,885 (5.00%) |
| Outline | rectangle of 2.5:1, long side north, 53% utilization | 306.45 x 122.58 um (37,565 um2), 53.3% flat | 303.75 x 121.50 um, 53.2% |
| Routing layers | signals on M1 to M7, M8 and M9 for power | tile signals on M2 to M6, top on M2 to M7; grid to M9 | the same |
| Static IR drop | at most 3% per rail, 1% in the tile and 2% at the top | 2.24% summed: tile 0.69%, top 1.55% | 2.35%: tile 0.75%, top 1.60% |
| Electrical | slew, capacitance and fanout within limits | pass at both levels | pass |
| DRC and LVS | no error beyond a stock block's | pass at both levels (DRC on sampled windows, LVS without device extraction) | pass, the same |

Scan has 16 chains, flushed on the routed netlists by `make scan-flush` (passes in run 0056). The tile's chains hold 669 and 670 flip-flops, and the top's hold 500, 501, 500 and 501 on `core_clk`, 291 on each word clock and 391 on `pclk`. The four-state reset check passes on the RTL. Flat timing across both levels takes the top's port budgets from the reference registers that the top's own sign-off takes. The loops close without scheduled offsets (`make measure-loops`, specification section 9.4): the header loop has +365.3 ps of setup at SS and the predictor lanes +372.2 ps or more. The repair ECO repairs what the flow leaves under its margins in func and in shift, each step on extracted parasitics with every old cell locked. `make handoff` writes the hand-off views of both levels and reads each back (58 of 58 lines pass in run 0056).
