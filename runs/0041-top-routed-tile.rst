.. ----------------------------------------------------------------------------
.. 0041-top-routed-tile.rst  Top level routed on the routed tile's views
.. ----------------------------------------------------------------------------

=========================================
0041 Top level on the routed tile's views
=========================================

The top level was floorplanned, placed, given its clock trees and routed
on the views of the routed tile, with the flow of commit f2460c7 and its
synthesis netlist of run 0004. The run took 4 threads. The tile's views
give its clock pin 11.1 fF and a clock tree delay of 94.0 to 197.8 ps at
SS, the lower figure being that of the SRAM clock pins, which the tile
schedules early.

.. image:: 0041-top-routed-tile.png

The picture shows the database after global routing, drawn by
``flow/top/picture.py`` in the colors of run 0004, with the clock buffers
in black.

1. Floorplan and placement
==========================

The routed tile's Liberty area is 4,616.1 um2, against 4,499.1 um2 placed,
so the outline grew at the same flat utilization. The figures are shown in
the following table. ``scripts/check_floorplan_top.tcl`` passes all 52
checks.

================================== ===================================
Figure                             Result
================================== ===================================
Die                                324.000 x 129.600 um
Flat utilization, placed           52.7%
Tile origins                       43.200, 113.616, 184.032, 254.448 um
West region                        41.04 um wide
North strip                        19.71 um high
Placed instances                   20,177, with 3,091.7 um2
================================== ===================================

2. Clock trees
==============

The core tree was built without the tiles, and each tile pin then went on
the tap nearest the register mean less the tile's 198 ps. The insertion at
SS and the spread of the sinks at SS and FF are shown in the following
table. The tiles' sinks are their pins plus that delay.

=========== ================= ============= ============ ================
Clock       Sinks at SS (ps)  Mean at SS    Skew at SS   Skew at FF
=========== ================= ============= ============ ================
core_clk    372.5 to 485.6    410.1 ps      113.1 ps     105.8 ps
registers   375.8 to 439.5    410.1 ps      63.7 ps      59.5 ps
tw0         194.3 to 207.4    202.3 ps      13.1 ps      4.7 ps
tw1         204.6 to 213.6    207.2 ps      9.1 ps       7.9 ps
tw2         197.1 to 206.2    199.9 ps      9.1 ps       7.8 ps
pclk        213.4 to 224.7    220.6 ps      11.3 ps      8.9 ps
=========== ================= ============= ============ ================

The tile pins came out at 174.7, 242.4, 258.6 and 287.8 ps for u_slice0 to
u_slice3 against a target of 160 ps. The core_clk pin stands at the west
end of the tile row, and the tree has no tap that early 240 um east of it,
so u_slice3 runs 76 ps behind the register mean. The core tree misses both
its skew of 80 ps and its insertion of 350 ps, and the trio trees miss
their 100 ps. The chains on ``scan_clk`` came to 10, 10, 11 and 9 BUFx2
cells for gaps of 190 to 210 ps.

3. Trunk for the tiles
======================

A trunk of their own for the tiles followed from this run. Each tile pin
gets a chain of four BUFx12f cells from the mux output, spread along the
north strip, and the core tree is delayed at its root until its registers
reach the tiles' flops. On this run's placement the tree step gave the
figures in the following table. The trunk replaced the taps in the flow
after this run, and it has not been routed yet.

=========================== ==================== =====================
Figure                      Taps in the tree     Trunk
=========================== ==================== =====================
Tile pins                   174.7 to 287.8 ps    271.4 to 297.9 ps
Core sinks with tiles       372.5 to 485.6 ps    448.6 to 526.5 ps
Skew at SS                  113.1 ps             77.9 ps
Skew at FF                  105.8 ps             65.9 ps
Register mean at SS         410.1 ps             492.7 ps
Root delay buffers          none                 5
=========================== ==================== =====================

The trunk meets the skew of 80 ps and moves the insertion further from
its 350 ps. With the core_clk pin at the west end of the tile row, no tree
brings a tile 240 um east of the pin to the same arrival as the registers
at 350 ps.

4. Repair
=========

The hook repaired setup and hold in both corners after the tree, and a
session of its own repaired hold in shift. Global routing repaired again
on its parasitics. The flow's constraints leave test_mode and scan_en free,
so these slacks cover func and the capture paths of shift. The figures are
shown in the following table.

================================== ================ ================
Figure                             After the tree   After global route
================================== ================ ================
Setup WNS, SS, flow constraints    +46.4 ps         +9.8 ps
Hold WNS, SS and FF                +5.2, +5.0 ps    +5.0 ps
Hold buffers inserted, func        2,259            330 more
Hold buffers inserted, shift       527
Hold buffers in the database       2,177            2,409
Hold buffer area                   158.7 um2        175.6 um2
Share of the top's cell area       4.54%            4.99%
================================== ================ ================

The hold buffers stay within 8% of the top's standard-cell area.

5. Routing
==========

Global routing found no overflow. M2 was the most used layer at 24.9%,
then M4 at 16.7% and M3 at 16.3%. Pin access takes about 4 minutes of each
routing step.

The first pass of detailed routing took 26 minutes on 4 threads and left
6,948 violations on 130,740 um of wire, mostly end-of-line keep-out and
spacing on M2 and M3 (2,704 of them still to be checked again by the next
pass). Detailed routing, fill, the GDS and the whole sign-off run follow in
the same run, and their figures are not in this record.

The second pass was still running 60 minutes after the first ended, at
1,871 violations at its 80% mark, and the session ended before detailed
routing, fill, the GDS and the sign-off run could finish. Detailed routing of
the top is therefore not yet judged, and the next run should start from
``5_1_grt.odb`` with more threads than the 4 used here, or with the M2 and M3
end-of-line markers of the first pass read before any setting is changed.
