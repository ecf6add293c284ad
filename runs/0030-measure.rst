.. ----------------------------------------------------------------------------
.. 0030-measure.rst  Budgets measured across both levels, placed databases
.. ----------------------------------------------------------------------------

==========================================
0030 Budgets measured across both levels
==========================================

The targets that the sign-off command does not measure, or measures for one
level only, are measured by the project's scripts over the top level and its
four tiles, and a flat timing run reads both levels at once. Neither level
has a routed database yet, so this run measured the placed databases
(``build/slice/results/asap7/slice/base/3_place.odb`` and
``build/top/results/asap7/csirx/base/3_place.odb``, the latter placed on the
placed tile's abstract) with ``make measure`` at commit 39720ac. The
utilization, SLVT and hold figures below are estimates from placed databases,
and the clock figures were taken on databases without a clock tree.

1. Scripts
==========

Each budget has a make target and a script, as listed in the following
table. Every script prints its figures, the limit and PASS or FAIL, and exits
non-zero on a miss or on an input that it cannot read.

========================= =============================== ===================== ==============
Target                    Script                          Figure                Limit
========================= =============================== ===================== ==============
``measure-utilization``   ``measure_utilization.py``      Flat utilization      53% +/- 3
``measure-insertion``     ``measure_insertion.py``        Insertion at SS       350 ps
``measure-skew``          ``measure_skew.py``             Skew at SS and FF     80 ps
``measure-offsets``       ``measure_offsets.py``          Routed offsets        +/-120 ps
``measure-hold-buffers``  ``measure_hold_buffers.py``     Hold cell area        8%
``measure-slvt``          ``measure_slvt.py``             SLVT cells            28%
``measure-ir-drop``       ``measure_ir_drop.py``          Drop per rail         3%
``measure-flat-timing``   ``flat_timing.tcl``,            Flat slack            0 ps
                          ``measure_flat.py``
========================= =============================== ===================== ==============

``measure_export.tcl`` writes each level's cell table and outline from its
database. ``measure_load.tcl`` links the top's netlist with four copies of
the tile's netlist, reads the top's SPEF and each tile's with
``read_spef -path u_sliceN``, and serves both ``flat_timing.tcl`` and
``measure_clock.tcl``, one corner a session.

2. Inputs and conventions
=========================

Once sign-off has written ``layout/final.odb``, ``layout/final.v`` and
``parasitics/SS.spef`` under ``build/signoff/csirx`` and
``build/signoff/csirx_slice``, the targets read those, with clocks propagated
and ``::clock_tree_built`` set before the SDC is read. Until then each placed
database is exported with ``write_verilog`` and
``estimate_parasitics -placement``. ASAP7 has a single RC set, so one SPEF
serves SS and FF, and flat timing keeps the clocks ideal.

The conventions that the scripts apply are listed in the following table.

======================= ===========================================================
Figure                  Convention
======================= ===========================================================
Utilization             Standard cells and taps of the top, four times those of
                        the tile, and the tile's three SRAMs four times, over the
                        top's core. Fill and decap are left out. The window of
                        3 points is the one that the floorplan check applies.
Sinks                   Every register clock pin on ``core_clk`` and every SRAM
                        clock pin, in the top and in the four tiles. Clock gates
                        are tree nodes and not sinks.
Arrivals                Rising edge, late, in func, with the 5% derates removed,
                        since the targets describe the tree and the schedule is
                        nominal.
Insertion               Largest arrival at SS less the sink's scheduled SS offset.
Skew                    Spread of arrival less the sink's scheduled offset for the
                        corner, over all sinks of both levels.
Routed offset           Arrival less the mean arrival of the same tile's sinks
                        that carry no offset. A routed offset must lie within
                        +/-120 ps and within 80 ps of its intended value, because
                        a pin further off breaks the skew target by itself.
Hold cells              Cells whose leaf name is ``hold<N>``, the name that
                        ``repair_timing -hold`` gives (confirmed in section 5).
                        A hold ECO's own names join with ``--pattern``.
                        Standard-cell area leaves out taps, fill and decap.
SLVT                    Count of ``*_ASAP7_75t_SL`` cells over all cells of both
                        levels, taps, fill and decap left out.
IR drop                 Per-net ``ir_drop_NET_pct`` or ``ir_drop_NET_mv`` of each
                        level's report, added per net, at 0.70 V. A report with
                        only ``ir_drop_pct`` gives its worst net, and the two
                        worst drops are then added.
Flat timing             ``constraints/csirx.sdc`` with ``SIGNOFF_MODE`` at func and
                        shift, setup at SS and hold at SS and FF. The top's SDC
                        sees no SRAM, so the tile's 10% SRAM derate is repeated.
======================= ===========================================================

The skew schedule is read from ``flow/slice/skew_schedule.csv`` in the tile
flow's own format (comment lines, then ``pin,offset_ss_ps,offset_ff_ps,serves``,
with pins named inside the tile). ``measure-offsets`` writes the handed-over
table to ``build/measure/skew_schedule.csv``, one row per pin of each copy,
with the columns ``pin``, ``intended_ss_ps``, ``routed_ss_ps``,
``intended_ff_ps``, ``routed_ff_ps`` and ``serves``.

3. Results on the placed databases
==================================

The figures of ``make measure`` are shown in the following table.

==================== ============ ===================================== ========
Figure               Limit        Result                                Status
==================== ============ ===================================== ========
Flat utilization     53% +/- 3    53.4%, estimate                       PASS
Insertion at SS      350 ps       11,563 ps, no tree                    FAIL
Skew at SS           80 ps        9,795 ps, no tree                     FAIL
Skew at FF           80 ps        8,798 ps, no tree                     FAIL
Offsets              +/-120 ps    1,053 ps, no tree                     FAIL
Hold cells           8%           0.00%, no hold repair yet             PASS
SLVT cells           28%          0 of 66,307 cells, estimate           PASS
IR drop per rail     3%           not measured                          FAIL
Flat timing          0 ps         -11.7 ps hold at FF, ideal clocks     FAIL
==================== ============ ===================================== ========

The utilization counts 3,141.2 um2 of top cells, 4 x 1,553.2 um2 of tile
cells and 12,172.2 um2 of SRAMs over a core of 40,326.5 um2. The command's
own figure at the top counts each tile as a whole macro, so the two are not
compared.

Without a tree, each clock net is one placed net from the test clock mux,
and the arrivals of 0.7 to 11.6 ns only show that the scripts find all 8,471
sinks (2,531 at the top and 1,485 in each tile) and all 16 scheduled pins.

4. Flat timing
==============

The flat run's worst slack in ps is shown in the following table beside the
flow's placement figures of each level. A path is in the top or in a tile
when both its ends are, and across otherwise.

====== ====== ====== ====== ====== ======== ====== ========= ========= ==========
Mode   Corner Check  Flat   In top In tiles Across Failing   Top flow  Tile flow
====== ====== ====== ====== ====== ======== ====== ========= ========= ==========
func   SS     setup  +165.7 +168.4 +165.7   +638.1 0         -782.2    +94.1
func   SS     hold   -2.8   -2.8   +29.6    +39.5  1         -517.9    -11.7
func   FF     hold   -11.7  -8.0   -11.7    +21.5  719       -517.9    -11.7
shift  SS     setup  +249.3 +249.3 +8874.7  +801.3 0         -782.2    +94.1
shift  SS     hold   -2.8   -2.8   +29.6    +39.5  1         -517.9    -11.7
shift  FF     hold   -11.7  -8.0   -11.7    +17.9  719       -517.9    -11.7
====== ====== ====== ====== ====== ======== ====== ========= ========= ==========

The hold misses precede hold repair. The flow figures time the flow mode
with both corners loaded, so they are not the same measure. The tile's flow
figure of +94.1 ps is set by a port path against its 60% outside share,
which the flat run replaces by the real wiring. The top's -782.2 ps rests on
the tile's view from an untreed tile, whose ``max_clock_tree_path`` is
1,031.6 ps at SS. The worst flat paths are those inside the tiles, led by
``u_slice0/u_slice_control/slot_pair[0]`` to the predictor lane's
``stage_above_clip[9]`` at +165.7 ps. Across the boundary the worst setup
path keeps +638.1 ps in func.

5. Trial tree and hold repair
=============================

To see the clock scripts read a built tree, a stock ``clock_tree_synthesis``
was run on copies of both placed databases in scratch sessions, without the
project's clock step or schedule, and measured with the same targets. Its
figures are shown in the following table.

=============================== ====================================
Item                            Result
=============================== ====================================
Tile sinks, one tile, SS        735 to 782 ps (47 ps spread)
Tile sinks, four tiles, SS      542 to 864 ps
Top sinks, SS                   1,541 to 1,821 ps
Skew at SS and FF               1,278.7 and 835.0 ps, FAIL
Routed SRAM offsets             -11.9 to 0.0 ps, up to 85 ps from
                                the intended -85 ps, FAIL
Flat setup, func, SS            -538.2 ps, 263 of 344 paths across
                                the boundary failing
Flat hold, func, SS             -1,155.9 ps
Flat hold, func, FF             -770.6 ps
Flat setup, shift, SS           +250.9 ps
Flat hold, shift, SS and FF     -1,660.9 and -1,112.0 ps
=============================== ====================================

The top's trial tree was balanced against the 1,031.6 ps of the untreed
tile's view, while the treed tiles' sinks arrive at 542 to 864 ps, so the
top's registers arrive about 0.7 to 1.3 ns after the tiles'. Only the flat
run shows this. The top's tree must be built against a view of the treed
tile.

``repair_timing -hold -hold_margin 20`` at FF on a copy of the placed tile
inserted 1,162 cells, all named ``hold<N>`` and all ``HB4xp67``, which the
flow's list of cells not to use bars. ``measure-hold-buffers`` counted all
1,162 and gave 4.92% of the standard-cell area with the placed top, a PASS.

6. Failures on doctored inputs
==============================

Each script was run on a doctored copy of its input under
``build/measure/bad``. The cases and the lines that each printed are listed
in the following table. Every case exited with status 1.

================================ ==============================================================
Case                             Output
================================ ==============================================================
Top core area cut to 80%         ``FAIL flat_utilization: 66.7% (target 53 +/- 3)``
One tile cell in eight as hold   ``FAIL hold_buffers: 8.27% of 9168.1 um2 standard-cell area
                                 (limit 8%)``
Every second tile cell SLVT      ``FAIL slvt_cells: 23048 of 66307 cells, 34.76% (limit 28%)``
SS arrivals cut to the header    ``FAIL insertion_delay: cannot measure, .../SS.tsv has no
                                 rows``
FF arrivals missing              ``FAIL skew: cannot measure, .../FF.tsv is missing``
Intended offset of +150 ps       ``FAIL offsets/range: largest routed offset 12.9 ps, 0 routed
                                 and 1 intended offsets over +/-120 ps at SS and FF``
Scheduled register absent        ``FAIL offsets: cannot measure, scheduled pins are no core_clk
                                 sink at SS: u_slice0/u_bit_parser/header_width[9]...``
Top VDD 2.4%, tile VDD 6.3 mV    ``FAIL ir_drop/VDD: 3.30% (23.1 mV), top 2.40% and tile 0.90%
                                 (limit 3%)``
Tile report without ir           ``FAIL ir_drop: cannot measure, .../report.json has no ir
                                 check``
Tile SPEF missing                ``FAIL inputs: missing .../parasitics/SS.spef``
Shift runs missing               ``FAIL flat_timing: cannot measure, .../shift_SS.tsv is
                                 missing``
Top netlist missing              ``FAIL inputs: missing .../layout/final.v, .../SS.spef``
Database missing                 ``FAIL export: .../none.odb is missing``
================================ ==============================================================

7. Not measured yet
===================

The IR drop was not measured, because neither level has a sign-off report
with an ir check, and ``measure-ir-drop`` fails until both do. Insertion,
skew and offsets need the project's trees at both levels. Hold cells and
SLVT will move with clock-tree synthesis and repair, and flat timing with
routed parasitics and propagated clocks. None of the figures rests on a
routed database, and every figure in sections 3 and 4 is an estimate.
