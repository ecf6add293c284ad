# Settat-CSIRX

Settat-CSIRX is a C-PHY CSI-2 receiver with a compressed-Bayer decoder. It takes PPI words from three trios, checks and merges the packets, and delivers four slice streams of two pixels a cycle, decoding compressed lines in four hardened slice tiles. It is built in ASAP7 at 850 MHz as a top level `csirx` with four copies of the tile `csirx_slice`, each with three SRAMs.

![Release 1.2, with the tiles' cells merged in and coloured by unit, the SRAMs outlined and the core_clk trunk drawn, run 0054](runs/0054-top-units.png)

The tile, which 1.2 shares with 1.1, is in `runs/0052-tile-units.png`, 1.1's top in `runs/0052-top-units.png`, and the layouts of release 1.0 in `runs/0046-top-units.png` and `runs/0046-tile-units.png`. `make unit-pictures` draws them.

Release 1.2 is the signed-off release. It is release 1.1 with a fix of the align's overflow count, carried into 1.1's routed top by an ECO, and its tile is 1.1's. One `make signoff SIGNOFF_FLAGS=--record` built both levels from an empty build folder, and after a stop by hand at the ECO's first step the target's remaining steps ran by hand on the same build. Both levels ended `SIGNOFF PASS` (tile 26 checks, top 29 checks), with every project check passing, and the `--release` runs of both levels on that build ended `SIGNOFF PASS` with the lock included (tile 28 checks, top 31 checks, run 0054).

## Releases

Each release is named by its release commit, and is rebuilt by `make signoff` on a clean checkout of that commit with an empty build folder. The releases are listed in the following table, with the lock that judged each one, given as the commit at which the specification's limits were copied into `signoff/`.

| Release | Release commit | RTL freeze | Run of record | Lock | Die, tile |
|---|---|---|---|---|---|
| 1.0 | a19dc11 | 88f04b0 | 0046, on 6ddaa97 | 082127c (die 41,200 to 43,700 um2) | 324.0 x 129.6 um, 68.20 x 107.73 um |
| 1.1 | 2899cd8 | 123aa36 | 0052, on 8c59efb | d30b58a (die 35,900 to 38,000 um2) | 303.75 x 121.50 um, 63.45 x 100.44 um |
| 1.2 | 5075a36 | 123aa36, with `eco/align_overflow.patch` | 0054, on 70b040d | d30b58a (die 35,900 to 38,000 um2) | 303.75 x 121.50 um, 63.45 x 100.44 um |

The project's own repository also carries the annotated tags `v1.0`, `v1.1` and `v1.2` on these commits, but a clone need not hold them, so the documents name each release by its commit. In run 0053 a clean `make signoff` of 2899cd8 gave every figure of 1.1's run of record again, and `make flow-ci` of a19dc11 placed both levels of 1.0 and passed their floorplan checks. A full sign-off of 1.0 was not run again, because the present limits' die area excludes 1.0's outline.

## Release 1.2

Release 1.2 is release 1.1 with the align's count of waiting overflows widened from 3 to 5 bits, carried into 1.1's routed top as an ECO (design review VF-1). The RTL stays frozen at 123aa36, the fix is the patch `eco/align_overflow.patch`, which `make eco-rtl` applies to a copy of the RTL, and the tile is unchanged. The ECO's first step (`flow/top/eco_function.tcl`) works on the routed base of the frozen RTL, which `make` rebuilds as before. It removes the count's old next-state logic, the 23 cells whose every load lies in it, and maps the fixed logic alone with the LVT cells that synthesis uses (`eco/csirx_eco_overflow.sv`, 42 cells). Two of them are scan flops for the new count bits, stitched into chain 8 behind bit 2, which then holds 495 flops. Only the new cells are placed, with every other cell locked, and only their nets and their neighbours' are routed again (104 nets). The step's report lists every removed and added cell and net. The repair steps of 1.1 then follow. The top's sign-off judges the fixed RTL, resynthesized by the flow's own script for its equivalence check (`make top-eco-synth`), with a `[frozen]` table that holds the ports, pins, pin order and outline to the routed base and a goal of at most 23 removed cells.

On the first step's database the ECO's netlist passes sign-off's equivalence, RTL, frozen, structure and size checks, with 42 cells added, 23 removed and none moved or resized (run 0054). On the final layout the shift repair has added 183 cells at 72 hold repairs (1.1: 180 at 67), the func repair none, and the count's new logic is the top's slowest path, from the gearbox to bit 2 of the count. The top's figures that the ECO moves are shown in the following table, and every other figure, the tile's included, is that of 1.1.

| Figure | 1.1 (run 0052) | 1.2 (run 0054) |
|---|---|---|
| Top setup at SS, func | +223.7 ps | +168.2 ps |
| Top hold at FF, func and shift | +3.1, +3.1 ps | +3.1, +2.9 ps |
| Flat hold across both levels at FF, func and shift | +3.1, +3.1 ps | +3.1, +2.9 ps |
| Top cells in the final layout | 16,431, 2,513.4 um2 | 16,453, 2,516.0 um2 |
| `core_clk` insertion at SS, skew at SS and FF | 324.2, 49.4, 56.0 ps | 324.3, 49.6, 56.1 ps |
| Scan chain 8 | 493 flops | 495 flops |

Against the routed base the final layout has 225 cells added, 23 removed and none moved or resized, and its ports, pins, pin order and outline are unchanged (sign-off's `[frozen]` table). The detailed router of the ECO's steps ended with 421 and 599 markers that it could not clear, against 453 in 1.1, and sign-off's rule check of the final database finds none with the LEF's spacing.


## Release 1.1

Release 1.1 is commit 2899cd8. One `make signoff` from a clean checkout of commit 8c59efb, with an empty build folder, rebuilt both levels to GDS, ran the top's ECO, and ended with `SIGNOFF PASS` for the tile (26 checks) and the top (28 checks), with every project check passing (run 0052, 115 minutes). The `--release` runs of both levels on the same build then ended `SIGNOFF PASS` with the lock included (tile 28 checks, top 30 checks). Commit 2899cd8 differs from 8c59efb only in the records and documents of that run and in a measurement script (`scripts/insertion_split.tcl`).

Release 1.1 does what 1.0 does in a third less standard-cell area. Its RTL is frozen at commit 123aa36, and its testbench and cases are those of 1.0, which pass on it at both levels with 8.0 pixels a cycle. The area of both releases, measured by `make area-report` after detailed placement without taps, fill and SRAMs, is given in the following table.

| Level | 1.0 placed (run 0047) | 1.1 placed (run 0052) | Change |
|---|---|---|---|
| Tile, each of four | 11,529 cells, 1,518.2 um2 | 6,193 cells, 939.1 um2 | -38.1% |
| Top | 18,218 cells, 2,752.2 um2 | 13,139 cells, 2,175.0 um2 | -21.0% |
| Design | 64,334 cells, 8,824.9 um2 | 37,911 cells, 5,931.3 um2 | -32.8% |

Synthesis maps for area under the real period, and the units were rewritten from what each must do each cycle (specification section 12.6). The tile is 63.45 x 100.44 um (1.0: 68.20 x 107.73 um), and the top's outline, sized for 53% flat utilization of the routed cells, is 303.75 x 121.50 um (36,906 um2, 1.0: 41,990 um2). The routed layouts hold 45,863 cells in 6,805.3 um2 of standard cells (1.0: 71,502 in 9,667.4 um2).

Closure kept 1.0's margins where the causes allowed (runs 0051 and 0052, specification section 9.3). In the tile, each clock gate's register group that comes out more than half a buffer stage later than the mean of the groups takes its clock one buffer higher in its tree, and the tile repairs hold with 10 ps and setup with 30 ps over the global route's estimate. At the top, the `core_clk` trunk has one buffer for every 100 um and balances the tiles to within one root stage. The figures against those of 1.0 are given in the following table.

| Figure | 1.0 (run 0046) | 1.1 before closure (run 0050) | 1.1 (run 0052) |
|---|---|---|---|
| `core_clk` insertion at SS | 322.3 ps | 345.2 ps | 324.2 ps |
| Skew at SS and FF | 41.8, 44.4 ps | 58.2, 54.7 ps | 49.4, 56.0 ps |
| Tile setup at SS, routed | +129.9 ps | +25.4 ps | +41.4 ps |
| Tile hold at FF | +2.8 ps | -2.3 ps | +4.7 ps |
| Flat hold across both levels, func and shift at FF | +2.3, +2.8 ps | +0.1, +0.1 ps | +3.1, +3.1 ps |

Insertion stays 1.9 ps above 1.0's, because the tile's tree to its latest register takes 184.3 ps against 1.0's 170.0 ps, while the trunk to the far tile fell from 102.1 ps in run 0050 to 88.3 ps (specification section 9.3). Skew is the sum of a tile's own spread (29.7 ps at SS, 31.1 ps at FF) and the trunk's balance between tiles. The trunk is balanced at the tree step to within one root stage at SS, and on the routed layouts the far tile's registers come 19.7 ps after tile 0's at SS and 25.0 ps after them at FF, where the balance buffers at the root speed up more than the long trunk wires. Skew at FF is therefore 1.3 ps above run 0050's.

The following items of 1.1 stay open, each with what stands in for it. The verification plan (section 7) lists them with the rest.

- DRC is judged on samples of 10 um windows (36 of 77 at the tile and 81 of 403 at the top in run 0052). Four more draws at the tile and three at the top passed too (run 0052), but the windows that no draw reached are unchecked.
- The repair ECO's detailed routing ends with 453 router markers, mostly on clock nets of a non-default rule, which sign-off's rule check of the final database does not find with the LEF's spacing (run 0053).
- LVS traces metal and vias to the pins but extracts no device, and the SRAMs are black boxes taken as their LEF pins.
- The SRAMs have only the kit's typical Liberty view, derated by 10%, so slack at SRAM pins is an estimate.
- The trio clock trees are 126.8 to 141.2 ps at SS, above the specification's plan of 100 ps (section 9.3). The PPI ports meet their budgets with these trees.
- The data skid of tile 0's demux writer is dead logic at the specified clocks, and is exercised only with `core_clk` at 1.8 ns (verification plan section 5.2).

The items of 1.1's verification that the bench had left open are closed on commit 0e21396 (verification plan sections 5.3 and 6). Every surviving mutant of 1.1 is caught by a new run or proved to change no output, a run reaches tile 0's data skid, a run drives `scan_clk` at RTL, and the 13 unproved compare points that 1.1's documents listed were release 1.0's: the rebuild of 1.1 in run 0053 proves every point of the top's RTL check, and a proof of the header checks of the project's own runs in `make test`.

One new run, `overflow_burst`, fails on 1.1's RTL. The align counts the overflows that it has read and not yet reported in 3 bits, which saturate at 7, so a disabled receiver that discards two full buffers of flagged words loses four of 22 (design review VF-1). The fix is release 1.2's.

`signoff/pending` is empty.

## Release 1.0

Release 1.0 is commit a19dc11. Its RTL, constraints, flow and sign-off configuration are those of 6ddaa97, on which the clean `make signoff` of run 0046 ran and both levels ended `SIGNOFF PASS`, with the `--release` runs on its build passing the lock of that time. Run 0046 is 1.0's sign-off. The specification's limits now follow 1.1's outline (a die of 35,900 to 38,000 um2), which 1.0's 41,990 um2 does not meet, so a sign-off of 1.0 from the present lock would fail its die-area goal. Its RTL was frozen at 88f04b0. Its figures stand beside 1.1's in the table below, and its open items are listed in its run record (`runs/0046-release.rst`).

## Documents

The specification, interface, design review, verification plan and integration notes are in `doc/`. Runs of the flow are recorded in `runs/`, with a table in `runs/README.rst`.

## Test

The CI test command is

    make test

It runs the model's tests, the check that `tests/cases` matches the model, the elastic-buffer unit testbench, the four-state reset check, the design, testbench, coverage and mutant checks of both levels (with the extra runs of verification plan section 1.1), the flows of both levels through placement with their floorplan checks, the early constraint checks of both levels on the placed databases, and the formal checks of the chunk buffer and of the header checks, each with its run on a bad input. `make signoff` rebuilds both levels to GDS, runs the ECO on the routed top with the fixes of `eco/`, resynthesizes the fixed RTL for the proof, runs the whole sign-off on each level, the scan flush, the four-state check, the header-check proof on the routed top, the cross-level measurements and flat timing, and writes the hand-off views (`make handoff`). `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` at a run of record.

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` at both levels counts as signed off. It also needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, and Python 3 with pytest.

## RTL freeze

Release 1.0's RTL was frozen at commit 88f04b0, with coverage of 98.7% of lines and 98.3% of branches in the tile and 98.3% and 97.2% at the top (`signoff run --only coverage`, commit 753c99b).

RTL freeze 1.1 is commit 123aa36. Its RTL does what 1.0's does in a third less area, and the locked testbench passes on it at both levels. Coverage is 98.7% of lines and 98.3% of branches in the tile and 98.1% and 96.8% at the top. The freeze was first declared at aa5ebe2, and the first full pass on it (run 0049) found the register block's crossings out of scheme, so that block went back to its 1.0 form at 123aa36. The RTL has not changed since. The fix of release 1.2 is a patch in `eco/`, applied to a copy of the RTL, so the frozen RTL still rebuilds 1.1's routed base.

## Targets against measured results

The targets of the requirements and the figures measured on the final layouts are listed below. Every figure of 1.2 comes from run 0054, the build of commit 70b040d, through the sign-off of both levels, `make measure` on the extracted layouts and the `--release` runs. The placed count of `make area-report` is that of the routed base, which 1.2 shares with 1.1 (run 0052). Every figure of 1.0 comes from run 0046 (commit 6ddaa97), and 1.1's are given in its own section and in run 0052's record.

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

Scan has 16 chains, flushed on the routed netlists by `make scan-flush` (passes in run 0054; the tile's chains hold 613 and 614 flip-flops, and the top's chain 8 holds 495 with the ECO's two flops). The four-state reset check passes on the RTL with the ECO's fix. Flat timing across both levels takes the top's port budgets from the reference registers that the top's own sign-off takes. The loops close without scheduled offsets (`make measure-loops`, specification section 9.4). The scripted ECO (`make top-eco`) applies the fixes of `eco/` to the routed base and then repairs what is left in func and in shift, each step on extracted parasitics with every old cell locked. `make handoff` writes the hand-off views of both levels and reads each back (58 of 58 lines pass in run 0054).
