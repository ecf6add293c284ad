.. ----------------------------------------------------------------------------
.. 0040-top-clock-trees.rst  Top clock trees and pin access on estimates
.. ----------------------------------------------------------------------------

==========================================================
0040 Top clock trees and pin access before the routed tile
==========================================================

The top level was taken from its placed database through the clock trees
and global routing while the tile was still being routed. The tile's views
were those of its placed database, so every timing figure here is an
estimate. Four decisions came out of these runs, and each is now in the
flow of commit f9f992d. All runs used 4 threads.

1. Tile pins off the M5 tracks
==============================

The first global route stopped in pin access::

  [ERROR DRT-0073] No access point for u_slice0/cfg_depth[0] (csirx_slice).

The same pin failed in all four tiles. The tiles stood on the site grid of
0.054 um, but not on the M5 track pitch of 0.048 um, so their M5 pins lay 36,
30, 24 and 18 nm off the top's tracks. The floorplan now puts each tile
origin on a multiple of 0.432 um, which is on both grids. Pin access then
passed on the same database. The channels grow from 2.160 to 2.214 um, and
MACRO_ROWS_HALO_X of 1.296 um cuts the sliver of row between the halos.
The results are shown in the following table.

================================== ==================== ====================
Figure                             Before               After
================================== ==================== ====================
Tile origins (um)                  40.932 to 252.018    40.608 to 251.856
Channels between tiles             2.160 um             2.214 um
West region                        38.77 um             38.45 um
Flat utilization, placed           52.4%                52.4%
Pins without access point          4                    0
================================== ==================== ====================

``scripts/check_floorplan_top.tcl`` passes every check on the new
placement.

2. scan_en into other domains
=============================

The flow's SDC times scan_en into the registers of every domain, and the
crossing bounds of one core period then apply to it. The first tree showed
these paths as the worst of the design::

  -821.6  scan_en (tw1)   -> u_regs/counter[105]/SE (pclk)
  -450.5  scan_en (pclk)  -> u_demux/gen_slice[3].u_slice/_818_/SE (core_clk)

The enable is static outside shift, and sign-off times it in shift only, so
the tree hook cuts scan_en from core_clk into the trio and APB registers. The
SDC now times scan_en against core_clk alone.

3. Test clock muxes at their pins
=================================

Placement left the core clock mux about 100 um from the core_clk pin, and
the port and mux took 145 ps at SS before the first tree buffer. Each mux
is now moved to its functional clock pin before the trees are built.

4. The tiles and the core tree
==============================

The placed tile's view gives its clock pin 275.9 fF, the whole unbuffered
clock net inside the tile, and a tree delay of 568 to 1,032 ps. On these
views the builder delayed the top's registers to a mean of 1,716 ps at SS
to match the tile, and without the tiles' tree delay it left one leaf
buffer with 580 fF and 862 ps. Neither tree says anything about the routed
tile.

The tree was therefore compared on a scratch copy of the placed views with
the clock pin at 2 fF and a tile tree of 170 to 190 ps at SS and 100 to
112 ps at FF. The sinks below include the tiles' flops at the tile's tree
delay. The results at SS are shown in the following table.

===================================== =============== ========= ===============
Tree                                  Sinks (ps)      Skew (ps) Register mean
===================================== =============== ========= ===============
Stock, tiles on the macro tree        473.8 to 892.6  418.8     859.1 ps
Stock, tiles' tree delay ignored      263.2 to 485.7  222.5     356.2 ps
Tiles off the tree, on early taps     347.0 to 416.6  69.6      387.0 ps
===================================== =============== ========= ===============

With the tiles on the builder's macro tree, the tree was balanced against
the tiles' delay and the clock gates that share that tree. Without the
tile delay the clock gates' branches came late by up to 200 ps. Built
without the tiles, the tree balances the gated and free branches to 74 ps,
and each tile pin then goes to the tap that brings its flops nearest the
registers' mean. At FF the skew of the last tree is 57.9 ps.

The trio trees came out at 196 to 216 ps at SS with 11 ps of skew, and
``pclk`` at 211 to 223 ps with 13 ps. The trio trees miss their 100 ps of
insertion, and the core tree's mean of 387 ps misses its 350 ps. Before
repair, the last tree had +65.9 ps of setup slack at SS and -90.0 ps of
hold at FF, with 3,285 um2 of cells. These are the figures in the runs
table.

5. Shift clock balance
======================

In shift every domain runs on ``scan_clk`` through its own mux, and the
core tree with the tiles is about 180 ps slower than the trio and APB
trees. On the trial tree the worst hold paths in shift were the first
stages of the Gray pointer synchronizers, at -160.5 ps at FF, and a hold
repair in shift inserted 4,530 buffers before it stopped at its limit
(RSZ-0060). The tree hook now puts a chain of BUFx2 cells on ``scan_clk``
ahead of each faster mux, 8 or 9 cells for a gap of 168 to 188 ps at SS.
With the chains, the worst hold path in shift is -90.0 ps at FF at an
output stage, the same path as the worst in func.

6. Global route
===============

A trial global route of the placed views' tree, without repair, found no
overflow. The most used layer was M2 at 25.6%, with 164,349 um of wire on
20,972 nets. Pin access takes about 5 minutes of each routing step, most
of it on the tiles' pins.
