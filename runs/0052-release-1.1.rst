.. ----------------------------------------------------------------------------
.. 0052-release-1.1.rst  Clean make signoff and release 1.1
.. ----------------------------------------------------------------------------

===========================================
0052 Clean make signoff and release 1.1
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran once on a fresh clone of commit
8c59efb, with an empty build folder, 8 threads for the flows and 4 jobs for
sign-off. It rebuilt the tile and the top from synthesis to GDS with the
closure settings of run 0051, ran the top's ECO, judged both levels whole,
renewed ``runs/signoff.csv``, and ran the scan flush, the four-state check,
the measurements and the hand-off. It ended with exit status 0 after 115
minutes. The two ``--release`` runs then judged the same build from the tree
of commit 9378bb9, which adds the renewed records to 8c59efb, and both ended
``SIGNOFF PASS`` (tile 335 s, top 791 s).

.. image:: 0052-top-units.png

1. Sign-off
===========

Inside ``make signoff`` both levels ended ``SIGNOFF PASS``, with the record
written and not compared::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS csirx_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS csirx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The clone stood in a folder without the locked limits beside it, so these two
runs compared no lock. The release runs passed the lock and the new record::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 302 s
            note: the deck ran on 36 of the die's 77 windows; --seed draws others
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS csirx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  lock         3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 786 s
            note: the deck ran on 81 of the die's 403 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csirx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The mutant runs leave five survivors, two of the tile's draw over all
modules (``csirx_line_store.sv``:108 and ``csirx_chunk_buffer.sv``:264),
two of its control draw and one of the top's control draw
(``csirx_event_count.sv``:40).

2. Figures
==========

The sign-off and the project's measurements on the routed and extracted
layouts are given in the following table with those of runs 0046 and 0050.

=============================== ================= ================= ================= ==========
Figure                          0046 (1.0)        0050 (123aa36)    0052 (1.1)        Limit
=============================== ================= ================= ================= ==========
Die, um                         324.00 x 129.60   303.75 x 121.50   303.75 x 121.50   2.5:1
Placed cells, make area-report  64,334            37,906 (0048)     37,911            about
                                                                                      48,000
Cells, sign-off's layouts       71,502            44,638            45,863
Standard-cell area, routed      9,667.4 um2       6,719.2 um2       6,805.3 um2
Flat utilization                53.7%             53.0%             53.2%             53 +/- 1.6
Tile setup at SS                +129.9 ps         +25.4 ps          +41.4 ps          0
Tile hold at FF                 +2.8 ps           -2.3 ps           +4.7 ps           0
Top setup at SS, func           +123.4 ps         +202.5 ps         +223.7 ps         0
Top hold at FF, func and shift  +2.3, +3.9 ps     +2.6, +4.2 ps     +3.1, +3.1 ps     0
Flat setup, func SS             +123.4 ps         +30.7 ps          +46.7 ps          0
Flat hold, func and shift FF    +2.3, +2.8 ps     +0.1, +0.1 ps     +3.1, +3.1 ps     0
Insertion at SS                 322.3 ps          345.2 ps          324.2 ps          350 ps
Skew, SS and FF                 41.8, 44.4 ps     58.2, 54.7 ps     49.4, 56.0 ps     80 ps
Largest offset                  88.3 ps           85.6 ps           85.3 ps           +/-120 ps
Hold buffers                    3.34%             4.58%             5.98%             8%
SLVT cells                      3.54%             5.44%             5.00%             28%
IR drop, summed                 2.55%             2.35%             2.35%             3%
Power at TT, workload           90.3 mW           not recorded      86.3 mW
Scan flush                      16 of 16          16 of 16          16 of 16          every chain
Four-state check                pass              pass              pass              no unknown
Hand-off read-back              58 of 58          58 of 58          58 of 58          every view
=============================== ================= ================= ================= ==========

The top has 16,431 cells in 2,513.4 um2 and each tile 7,358 in 1,073.0 um2.
The placed count of ``make area-report`` is 6,193 a tile and 13,139 at the
top, 21% under the requirements' 48,000. The hold buffers grew with the
tile's margin of 10 ps (828 cells a tile) and the top's shift ECO. The loops
keep their slack (header +335.2 ps, lanes +309.9 and +290.7 ps at SS, hold
at least +12.3 ps at FF).

3. Clock and setup
==================

The split of the latest sink's arrival at SS (``scripts/insertion_split.tcl``)
is shown in the following table.

====================================== ============== ============== ==============
Part                                   1.0 (run 0046) 1.1 (run 0050) 1.1 (run 0052)
====================================== ============== ============== ==============
Port to the trunk's root buffer        51.9 ps        52.3 ps        51.5 ps
Trunk to the far tile's clock pin      100.4 ps       102.1 ps       88.3 ps
Tile tree to its latest register       170.0 ps       190.8 ps       184.3 ps
Latest sink                            322.3 ps       345.2 ps       324.2 ps
====================================== ============== ============== ==============

::

    split: latest sink u_slice3/u_predictor/pixel_tag[5]$_SDFF_PN0_/CLK at SS
    split: port to the trunk root buffer's output 51.5 ps
    split: trunk to the first load of u_slice3/core_clk 88.3 ps
    split: tile tree to the latest sink 184.3 ps
    split: latest sink 324.2 ps, root delay buffers 4

The top's tree step put the tile clock pins at 122.3, 129.0, 122.0 and
135.3 ps at SS (``4_top_clock.rpt``). On the routed layouts each tile's
registers spread over 29.7 ps at SS and 31.1 ps at FF, and tile 3's come
19.7 ps after tile 0's at SS and 25.0 ps after them at FF, which sets the
skew. The tile's worst setup path, from the parser's window count into its
header register, had the slack shown in the following table at each stage.

=============== ============ ============
Stage           0050         0052
=============== ============ ============
Placement       +102.3 ps    +102.3 ps
Clock tree      +58.7 ps     +58.7 ps
Global route    +23.3 ps     +43.9 ps
Routed          +25.4 ps     +41.4 ps
=============== ============ ============

The setup repair at global routing, with 30 ps over the estimate, took back
20.6 ps. The 44.5 ps between the launch register on the ungated tree and the
capture register on a header gate remain (run 0051, section 3).

4. Further DRC draws
====================

The DRC check was run again on the same build with other draws of windows,
``signoff run --only drc --seed N``, each with an out folder of its own, as
shown in the following table.

======= ================ ================================ ================
Level   Seeds            Windows a draw                   Result
======= ================ ================================ ================
Tile    11 to 14         36 of 77                         Pass, each draw
Top     11 to 13         81 of 403                        Pass, each draw
======= ================ ================================ ================

The draws overlap, and which windows they covered was not counted, so part
of each die is still unchecked by the deck.

5. Not done
===========

The ``rebuilt`` and ``faults`` checks have nothing to judge, since no view is
committed and no project fault is listed. LVS traces metal and vias to the
pins but extracts no device, and the SRAMs are black boxes taken as their LEF
pins. The SRAMs have only the kit's typical Liberty view, derated by 10%, so
the slack of paths that start or end at an SRAM pin is an estimate. The
top's RTL check leaves 13 compare points to random simulation, and no bench
run toggles ``scan_clk``. Insertion stays 1.9 ps above 1.0's, and skew at FF
11.6 ps above it.
