# Settat-CSIRX

Settat-CSIRX is a C-PHY CSI-2 receiver with a compressed-Bayer decoder. It takes PPI words from three trios, checks and merges the packets, and delivers four slice streams of two pixels a cycle, decoding compressed lines in four hardened slice tiles. It is built in ASAP7 at 850 MHz as a top level `csirx` with four copies of the tile `csirx_slice`, each with three SRAMs.

![Routed slice tile, run 0012](runs/0012-slice-signoff.png)

The design is **not signed off**. The tile is routed to GDS, and its whole sign-off passes 26 checks and fails only IR drop, at its chunk SRAM (run 0012). The top level is placed on the routed tile's views and globally routed without overflow (run 0041), but has no detailed route, GDS or whole sign-off run yet. Open items stand in `signoff/pending` and in the table below.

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

The targets of the requirements and the figures measured so far are listed below. Each figure names its run record in `runs/` and the commit of the flow that made it. Figures of run 0041 come from the top's global route on the routed tile's views and are estimates until the top is routed and extracted.

| Target | Required | Measured | Run (commit) |
|---|---|---|---|
| Clock | 850 MHz (1.176 ns) on `core_clk` | tile met routed and extracted; top met at global route (estimate) | 0012 (fbd8b5b), 0041 (f2460c7) |
| Size | about 48,000 instances and 12 SRAMs as placed | 66,261 placed instances (4 x 11,521 in the tiles and 20,177 at the top) and 12 SRAMs, 38% over, with `EB_DEPTH` at its least value of 8 | 0003 (ac26460), 0041 (f2460c7) |
| Throughput | 8 pixels a cycle in the workload run | 8.0 (`bench_pixels_per_cycle`) | 0012 (fbd8b5b) |
| Setup at SS, 5% OCV, func | no negative slack | tile +97.0 ps; top +9.8 ps (estimate) | 0012 (fbd8b5b), 0041 (f2460c7) |
| Setup at SS, shift | no negative slack | tile met; top not judged yet | 0012 (fbd8b5b) |
| Hold at SS and FF, both modes | no negative slack | tile +4.1 ps at FF; top +5.0 ps (estimate) | 0012 (fbd8b5b), 0041 (f2460c7) |
| Insertion delay, `core_clk` | at most 350 ps before offsets | **missed**: tile tree 213.2 ps at SS, top registers 410.1 ps mean and the latest tile flop 485.6 ps (estimate) | 0012 (fbd8b5b), 0041 (f2460c7) |
| Skew | at most 80 ps outside scheduled offsets | tile 44.3 ps at SS and 27.8 ps at FF; **missed** across both levels, 113.1 ps at SS and 105.8 ps at FF (estimate) | 0012 (fbd8b5b), 0041 (f2460c7) |
| Scheduled offsets | within +/-120 ps | tile SRAM clocks -82.9 to -86.7 ps at SS and -51.5 to -55.4 ps at FF, against -85 and -48 intended | 0012 (fbd8b5b) |
| Hold buffers | at most 8% of standard-cell area | tile 2.44%, top 4.99% | 0012 (fbd8b5b), 0041 (f2460c7) |
| SLVT cells | at most 28% of cells | tile 57 of 12,463 (0.5%) | 0012 (fbd8b5b) |
| Outline | rectangle of 2.5:1, long side north, 53% utilization | 324.0 x 129.6 um, 52.7% flat at placement | 0041 (f2460c7) |
| Routing layers | signals on M1 to M7, M8 and M9 for power | tile signals on M2 to M6; top grid on M1 to M9 | 0012 (fbd8b5b), 0041 (f2460c7) |
| Static IR drop | at most 3% per rail, 1% in the tile and 2% at the top | **missed** in the tile: 2.24% on VDD and 1.26% on VSS at the chunk SRAM; top not measured yet | 0012 (fbd8b5b) |
| DRC and LVS | no error beyond a stock block's | tile pass | 0012 (fbd8b5b) |

Scan has 16 chains of at most 741 flops, each flushed on the placed netlists (run 0020). The four-state reset check passes on the RTL (run 0021). The own scripts for insertion, skew, offsets, hold buffers, SLVT share, flat utilization and IR drop across both levels are in `scripts/` (run 0030), and the flat timing across both levels has run only on placed databases.
