.. ----------------------------------------------------------------------------
.. 0004-top-tile-abstract.rst  Top level placed on the placed tile's views
.. ----------------------------------------------------------------------------

================================================
0004 Top level placed on the placed tile's views
================================================

The top level was synthesized from the RTL at commit 2c61e0e and placed with
the views that the tile flow of commit 07e8283 wrote from its placed tile
(LEF, and Liberty at SS and FF). Three runs were made on 4 threads, each about
12 minutes, and each decided one change of the flow. The last of them, with
the flow of commit 73a55c1, is the one recorded in the runs table. The tile's
views come from a database without a clock tree, so every timing figure here
is an estimate.

.. image:: 0004-top-tile-abstract.png

The picture was drawn by ``flow/top/picture.py`` (``make top-picture``), in
the colors of run 0001: grey the tiles, blue the link, green the APB
registers, orange the slice demux and red the output stages.

1. Die from the flat utilization
================================

The placed tile is 68.202 x 107.73 um, against the plan's 65 x 100 um. On the
plan's die of 300 x 120 um it would have left a west region of 17 um and a
strip of 10 um. The outline hook now sizes the die as the plan derives it,
from the flat utilization of 53% at 2.5:1, and the tiles' Liberty view gives
their cell and SRAM area. The figures are shown in the following table.

================================== ===================================
Figure                             Result
================================== ===================================
Top cells after the scan swap      3,125.2 um2, 4% added for placement
Tile cells and SRAMs               4 x 4,499.1 um2
Die                                321.300 x 128.520 um, 2.5:1
Flat utilization, placed           52.4%
West region                        38.77 um wide
North strip                        18.63 um high
Channels between tiles             2.160 um
================================== ===================================

The die is 15% larger than the plan's, because both levels came out larger
than estimated.

2. Open band of the tile abstract
=================================

The tile's LEF obstructs M1 to M7 only from 2.137 um above its south edge.
pdngen took the band below as free, and ran a VSS strap on M6 under all four
tiles, 26 M7 stubs and a VSS sliver of 0.1 um on M8 across them. The
floorplan now blocks every band between a tile's outline and its
obstructions, except at the north edge where its pins are. The grid shapes
below 2.2 um are shown in the following table. Both nets still pass
``check_power_grid``.

==================================== ================== ==================
Shape below 2.2 um                   Before             After
==================================== ================== ==================
VSS strap on M6                      318.7 um long      37.9 um long
VSS stubs on M7 under the tiles      26                 0
VSS sliver on M8                     0.1 x 281.3 um     none
==================================== ================== ==================

3. Scan swap after the floorplan's repair
=========================================

With the flops swapped before the floorplan, the floorplan's repair saw every
scan enable pin on one unbuffered net and repaired nothing else::

  [INFO RSZ-0094] Found 4321 endpoints with setup violations.
  [WARNING RSZ-0062] Unable to repair all setup violations.

The swap now runs in the POST_FLOORPLAN hook, as in the tile flow, and the
outline counts the area that it adds, so the die stayed the same. The results
before and after are shown in the following table.

================================== ================ ================
Figure                             Swap before      Swap after
================================== ================ ================
Floorplan repair, failing ends     4,321            0
Setup WNS, SS, func                +149.9 ps        +163.6 ps
Placed instances                   20,106           20,223
Cell area                          3,089.6 um2      3,096.3 um2
================================== ================ ================

4. Placement
============

Scan swapped 4,225 flops and kept the 30 synchronizer flops plain. The chains
of the top have 627, 628, 628 and 628 flops on ``clk_core``, 441 on each trio
clock and 391 on ``clk_apb``. 20,223 instances were placed at the top, 26%
above the plan's 16,000, with 3,096 um2 of cells and 1,540 taps. The figures
in func from ``make top-report`` are shown in the following table.

================================== =========== ==========================================
Figure                             Result      Note
================================== =========== ==========================================
Setup WNS, SS, func                +163.6 ps   Target -59 ps, met (estimate)
Setup TNS, SS, func                0.0 ps
Worst path of the top's own logic  +168.4 ps   Elastic buffer read side
Hold WNS, FF, func                 -517.9 ps   156 of 167 misses start at a tile output
Trial global route overflow        0           Usage at most 24.1% (M2)
================================== =========== ==========================================

The worst paths with their units are these::

  163.6  (port)          u_slice3      scan_in[7] -> u_slice3/scan_in[1]
  168.4  u_link/u_eb2    u_link/u_eb1  u_eb2/rd_slot[2]/QN -> u_eb1/rd_slot[2]/D
  181.0  u_core_reset_sync u_slice2    stage2/QN -> u_slice2/core_rst_n
  213.6  u_regs/u_config_cdc u_slice3  cfg_depth[1]/QN -> u_slice3/cfg_depth[1]

The paths at the tiles' pins are distorted by the views. They carry a clock
tree delay inside the tile of 568 ps (min) and 1,031 ps (max) at SS, taken
from the tile's unbuffered clock net, and the timer subtracts it at a top
with ideal clocks::

  -568.1  572.9   macro clock tree delay

A path into a tile therefore reads 568 ps worse than it is, and a path out of
it 1,031 ps better. Corrected, the worst path into a tile has +731.7 ps and
the worst out of one +608.3 ps, so the worst path of the top is the elastic
buffer read side at +168.4 ps. The same delays put the tiles' outputs about
515 ps early at FF, which is the hold miss above. Hold was not repaired at
this stage. The eleven other hold misses, all on input ports, are at most
8.0 ps.

The link holds 46% of its cells in the west region and the rest in the strip
above tiles 0 and 1, where the trial route found no overflow.

5. Not checked
==============

No clock tree was built, so the boundary figures and hold are open until
the tile's views carry a real tree and the top has one. DRC and drop
analysis were not run. ``scripts/check_floorplan_top.tcl`` passed every
check on the recorded database.
