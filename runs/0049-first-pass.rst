.. ----------------------------------------------------------------------------
.. 0049-first-pass.rst  First full pass on RTL freeze 1.1
.. ----------------------------------------------------------------------------

======================================
0049 First full pass on RTL freeze 1.1
======================================

``make signoff JOBS=4`` ran once on a fresh clone of commit aa5ebe2, the
first RTL freeze 1.1, with an empty build folder and 8 threads for the
flows. It built the tile and the top to GDS, ran the top's ECO, judged both
levels whole and ran the scan flush, the four-state check, the measurements
and the hand-off. It took 129 minutes (run 0046: 159) and ended with exit
status 2, since both sign-off runs fail. Every project check passes.

.. image:: 0049-top-units.png

The picture is drawn by ``make unit-pictures`` from this run's routed
databases, and ``0049-tile-units.png`` shows the tile alone.

1. Sign-off
===========

Both levels fail, on the following items. Every other check of both levels
passes, DRC and LVS included, and the top's timing passes in both modes at
every corner::

    FAIL  slack        34 of 36 items passed, 132 s
    FAIL  record       8 of 16 items passed, 0 s
    SIGNOFF FAIL csirx_slice (not signed off): 25 passed; failed: slack, record
    FAIL  crossings    8 of 9 items passed, 232 s
            fail unlisted/func: 1656 crossings with no [[crossing]] entry: u_regs.u_event_cdc.delta[79] (core_clk) to u_regs.irq_status[9] (pclk).
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  goals        4 of 6 items passed, 0 s
    FAIL  record       9 of 18 items passed, 0 s
    SIGNOFF FAIL csirx (not signed off): 25 passed; failed: crossings, levels, goals, record

The misses and their causes are listed in the following table.

=================== =============================================================================
Item                Cause and what follows
=================== =============================================================================
Tile hold at FF     -2.3 ps in func and shift on 5 endpoints, from ``scan_in[0]`` to the SI pins
                    of the chunk buffer's queue counters, against the tile's port budget of 0 at
                    its pin. The flat timing across both levels holds at +0.1 ps. Closure of 1.1
                    repairs it in the tile
Top crossings       The smaller register block of aa5ebe2 read the core side's held delta word
                    through logic into pclk counters, interrupt flags and clock-gate enables,
                    where 1.0 registers the word on the APB side first. The block went back to
                    its 1.0 form at commit 123aa36 (run 0050)
Top levels          The tile's sign-off fails
Top goals           The die of 36,578 um2 is below the locked window of 41,200 to 43,700 um2,
                    which follows 1.0 (run 0048). The pending row named the goal without its
                    item, ``die_area_um2/min``, so the command reported the row as unused too
Records             The figures of runs/signoff.csv are those of 1.0, and 1.1 renews them at its
                    run of record
=================== =============================================================================

2. Figures against release 1.0
==============================

The project's measurements on the routed and extracted layouts of both
levels are given in the following table, with those of run 0046.

=============================== ========================== ========================== ==========
Figure                          Run 0046 (1.0)             Run 0049 (aa5ebe2)         Limit
=============================== ========================== ========================== ==========
Die                             324.00 x 129.60 um         302.40 x 120.96 um         2.5:1
                                (41,990 um2)               (36,578 um2)
Tile die                        68.20 x 107.73 um          63.45 x 100.44 um
Cells, sign-off's count         71,502 (12,446 a tile,     43,789 (6,944 a tile,      about
                                21,718 at the top)         16,013 at the top)         48,000
Standard-cell area, routed      9,667.4 um2                6,641.7 um2
Flat utilization                53.7%                      53.2%                      53 +/- 1.6
Setup at SS, tile               +129.9 ps                  +25.4 ps                   0
Setup at SS, top func           +123.4 ps                  +180.3 ps                  0
Hold at FF, tile                +2.8 ps                    -2.3 ps                    0
Hold at FF, top func and shift  +2.3 and +3.9 ps           +2.0 and +2.0 ps           0
Flat setup, func SS             +123.4 ps                  +30.7 ps                   0
Flat hold, func and shift FF    +2.3 and +2.8 ps           +0.1 and +0.1 ps           0
Insertion, core_clk at SS       322.3 ps                   333.9 ps                   350 ps
Skew, SS and FF                 41.8 and 44.4 ps           56.9 and 54.8 ps           80 ps
Offsets                         at most 88.3 ps, 12.2 ps   at most 85.6 ps, 7.5 ps    +/-120 ps
                                from the schedule          from the schedule
Hold buffers                    3.34%                      4.27%                      8%
SLVT cells                      3.54%                      5.34%                      28%
IR drop, summed                 2.55% (top 1.62, tile      2.37% (top 1.62, tile      3%
                                0.93)                      0.75)
Loops at SS, setup              header +256.8, lanes       header +327.4, lanes
                                +320.1 and +307.9 ps       +312.6 and +294.6 ps
Scan flush                      16 of 16 chains            16 of 16 chains            every chain
Four-state reset check          pass                       pass                       no unknown
Hand-off read-back              58 of 58                   58 of 58                   every view
=============================== ========================== ========================== ==========

The tile's setup slack fell from +129.9 to +25.4 ps. Its worst path runs
from the bit parser's window count through the refill select into its stream
register, which had +58.7 ps after the clock tree and lost the rest to the
routed wires of a smaller, denser tile. The top's worst setup rose, since its
link and demux paths are shorter. Hold buffers rose from 3.34% to 4.27% of a
smaller area, because the shift-mode hold buffers of the top (1,247 against
1,245) do not shrink with the logic.

3. Routed growth
================

The top's routed cells and taps came to 2,511.8 um2, 1.183 times its scan
netlist of 2,123.5 um2, against the 1.14 taken from 1.0. A tile's routed
cells, taps and SRAMs came to 4,118.6 um2, 1.023 times its Liberty view of
4,024.4 um2, against 1.021. The outline planned 52.9% and the routed layout
reads 53.2%, inside the window.

4. Not checked
==============

DRC ran on sampled windows as in 1.0, and LVS traces metal to the pins
without device extraction, with the SRAMs as black boxes. Slack at SRAM pins
rests on the SRAMs' typical-only view, derated by 10%, and is an estimate.
