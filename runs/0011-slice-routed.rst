.. ----------------------------------------------------------------------------
.. 0011-slice-routed.rst  Slice tile routed to GDS, first whole sign-off
.. ----------------------------------------------------------------------------

=====================================================
0011 Slice tile routed to GDS, first whole sign-off
=====================================================

The tile of run 0010 was routed, filled and streamed with ``make
slice-views`` on 8 threads, by the flow of commit 8277952, and then judged
by a whole ``signoff run signoff/csirx_slice.toml -j 8`` in both modes and
at every corner. This run gave the tile's first GDS, its routed views for
the top and the list of what sign-off still fails.

.. image:: 0011-slice-routed.png

The picture was drawn from ``6_final.def`` by ``make slice-final-picture``.
Grey are the SRAMs, green the M2 wires and rails, violet the M3 wires,
orange the M7 supply pins and red the signal pins on the north edge.

1. Routing
==========

Global routing, judged before detailed routing, left no overflow. Its usage
by layer is shown in the following table, and its repair added 24 hold
buffers.

===== ======== ================================
Layer Usage    Note
===== ======== ================================
M2    27.8%
M3    38.0%    Busiest layer
M4    15.5%    Lowest clock layer
M5    10.3%
M6    2.3%
===== ======== ================================

Detailed routing converged in five passes, with 4,104, 670, 438, 27 and 0
violations, in 29.8 minutes beside other jobs on the machine. The first
pass's markers were mostly end-of-line keep-outs on M2. Signals use M2 to
M6, with 70,476 um of wire and 129,680 vias, and nothing on M1 or M7. The
flow's antenna check found nothing, as the kit has no antenna rules and no
diode cell. Filler and decap cells fill every row.

2. Clock and offsets after routing
==================================

The routed figures from ``flow/slice/report_final.tcl``, with the SPEF read
for each corner and the SDC in func, are shown in the following table.

================================== ========== ========== =====================
Figure                             SS         FF         Note
================================== ========== ========== =====================
Insertion, mean                    215.8 ps   126.2 ps   Share 180 ps at SS
Skew                               31.2 ps    20.5 ps    Limit 80 ps
Line store SRAM 0 clock offset     -75.8 ps   -44.9 ps   Intended -85 / -48
Line store SRAM 1 clock offset     -77.7 ps   -44.8 ps   Intended -85 / -48
Chunk SRAM write clock offset      -79.9 ps   -50.1 ps   Intended -85 / -48
Chunk SRAM read clock offset       -79.9 ps   -50.0 ps   Intended -85 / -48
Worst setup slack, func            +80.2 ps              Bit parser body
Worst hold slack, func             +18.5 ps   +3.8 ps    Scan inputs at FF
Hold buffers                       500                   36.5 um2, 2.23% of
                                                         1,635.1 um2
Instances                          12,407                57 SLVT, no taps,
                                                         fill or SRAMs
================================== ========== ========== =====================

Routing moved the SRAM pins by up to 2.5 ps against the tree stage, and
both line-store pins came out 0.1 and 0.2 ps short of the 45 ps that they
need at FF. Hold at every SRAM input still passed at FF, in both modes. The
routed offsets are written beside the intended ones in
``6_final_skew_schedule.csv`` in the flow's report folder, in the schedule's
own columns.

3. Views for the top
====================

The LEF and one Liberty view a session were written from the routed tile
into ``build/slice/``, from a copy of the flow's SDC without the
``set_driving_cell`` line on ``core_clk``. With the propagated tree in the
model, ``po_valid`` has 294.8 ps of clock-to-output at the smallest load in
the slow view, 171.9 ps in the fast view and 216.3 ps in the typical view.

4. Sign-off
===========

The run took 10.7 minutes and ended ``SIGNOFF FAIL`` with 25 checks passed
and ``ir``, ``electrical`` and ``record`` failed. The figures are shown in
the following table.

=================================== ============= ===========================
Figure                              Result        Note
=================================== ============= ===========================
Setup slack, func, SS               +80.2 ps
Hold slack, func, FF                +3.8 ps
Setup and hold, shift               +3,436.7 ps,
                                    +3.8 ps
Clock latency and skew              215.8 ps,
                                    31.2 ps
Utilization                         65.8%
Power at TT                         21.0 mW       17.6 mW in the SRAMs
IR drop, VDD                        2.24%         Limit 1%, at the chunk SRAM
IR drop, VSS                        1.26%         Limit 1%, at the chunk SRAM
Slew                                0.360 ns      Limit 0.32 ns, 56 pins at SS
DRC                                 0             14,967 stock markers
LVS, routing, slack, clocks         pass
=================================== ============= ===========================

The slew misses are the loads of one BUFx10 in the bit parser, which
drives the window select to 120 gates. The global route's estimate passed
it, and the extracted wire did not. Repair now aims 20% inside the Liberty
limits (``SLEW_MARGIN = 20``).

The drop peaks at the chunk SRAM, whose 2 mW reach its M4 supply rows
through the one M5 strap pair that crosses its 8.36 um width. The tile's
share of the drop is 1%, so the grid over that SRAM needs more straps.

The ``record`` check failed because ``runs/signoff.csv`` has no row for the
tile yet.

5. Not checked
==============

The shortfall of 0.2 ps at FF was not repaired in this run. The schedule's
FF offsets now bound the choice of tap, 3 ps inside the 45 ps.
