.. ----------------------------------------------------------------------------
.. 0012-slice-signoff.rst  Slice tile rerouted with slew margin and FF-bound taps
.. ----------------------------------------------------------------------------

================================================================
0012 Slice tile rerouted with slew margin and FF-bound SRAM taps
================================================================

The tile of run 0011 was taken again from its placed database through the
clock tree, routing, GDS and views (``make slice-views``, 8 threads) by the
flow of commit fbd8b5b, and judged by a whole ``signoff run`` as before. Two
changes were made from run 0011. Repair aims 20% inside the Liberty slew
limits, and each SRAM tap must bring its pin at least as early as the
schedule's FF offset of -48 ps. This run is the tile's current routed
database, GDS and set of views.

.. image:: 0012-slice-signoff.png

1. Changes and their effect
===========================

With the margin, the repair at global routing found 3 nets over and
inserted 4 buffers on them, the bit parser's window select among them. The
SRAM taps moved to one delay buffer net, which made the register skew rise
from 31.2 to 44.3 ps at SS. The results of the two runs are shown in the
following table. Offsets are routed, with the SPEF read for each corner.

================================== ================== ==================
Figure                             Run 0011           Run 0012
================================== ================== ==================
SRAM clock offsets, SS             -75.8 to -79.9 ps  -82.9 to -86.7 ps
SRAM clock offsets, FF             -44.8 to -50.1 ps  -51.5 to -55.4 ps
Insertion, mean at SS and FF       215.8, 126.2 ps    213.2, 124.7 ps
Skew at SS and FF                  31.2, 20.5 ps      44.3, 27.8 ps
Worst setup slack, func, SS        +80.2 ps           +97.0 ps
Worst hold slack, func, FF         +3.8 ps            +4.1 ps
Hold buffers                       500, 2.23%         550, 2.44%
Slew misses at SS                  56 pins            none
Router passes to zero              5                  7
Wire                               70,476 um          70,693 um
Instances                          12,407             12,463
================================== ================== ==================

Global routing again left no overflow, with M3 the busiest layer at 38.1%.
Detailed routing went through 4,200, 710, 522, 12, 1, 1 and 0 violations
in 28.9 minutes. The hold-buffer share counts standard cells without taps,
fill and decap.

2. Views
========

The slow, fast and typical views and the LEF in ``build/slice/`` are those
of this run, written as in run 0011 without a driving cell on
``core_clk``. ``po_valid`` has 302.9 ps of clock-to-output at the smallest
load in the slow view, 176.1 ps in the fast view and 221.8 ps in the
typical view.

3. Sign-off
===========

The run took 8.8 minutes and ended ``SIGNOFF FAIL`` with 26 checks passed
and ``ir`` and ``record`` failed. The electrical check now passes in both
modes at every corner. The figures are shown in the following table.

=================================== ============= ===========================
Figure                              Result        Note
=================================== ============= ===========================
Setup slack, func, SS               +97.0 ps
Hold slack, func, FF                +4.1 ps
Setup and hold, shift               +3,415.1 ps,
                                    +4.1 ps
Clock latency and skew              213.2 ps,
                                    44.3 ps
Utilization                         65.9%
Power at TT                         21.0 mW       17.6 mW in the SRAMs
IR drop, VDD                        2.24%         Limit 1%, at the chunk SRAM
IR drop, VSS                        1.26%         Limit 1%, at the chunk SRAM
DRC                                 0             15,022 stock markers
Electrical, LVS, routing, slack,    pass
clocks, equiv, gatesim
=================================== ============= ===========================

The drop is unchanged from run 0011, since the grid is. The ``record``
check fails because ``runs/signoff.csv`` has no row for the tile.

4. Not checked
==============

The drop at the chunk SRAM needs a denser grid over it, which changes the
floorplan and was not tried. The insertion of 213 ps at SS stays 33 ps over
the tile's share of 180 ps.
