.. ----------------------------------------------------------------------------
.. 0013-slice-sram-grid.rst  Tile with SRAM straps and an SLVT clock tree
.. ----------------------------------------------------------------------------

===========================================================
0013 Tile with straps of each SRAM's own and an SLVT tree
===========================================================

The tile was rebuilt from its synthesis netlist through the floorplan,
placement, clock tree, routing, GDS and views (``make slice-views``, 8
threads) and judged by a whole ``signoff run signoff/csirx_slice.toml
--record``. It ended ``SIGNOFF PASS`` with 27 checks passed, the tile's
first. This run is the tile's current database, GDS and set of views.

.. image:: 0013-slice-sram-grid.png

1. Causes and fixes
===================

Run 0012 read 2.24% of drop on VDD at the chunk SRAM, against the tile's
share of 1%. The drop analysis feeds an SRAM's current in at its centre, from
where it runs along the SRAM's M4 supply rows (0.096 um wide, 5 ohm/um) to
the nearest M5 strap. On the core grid's 5.4 um pitch the nearest VDD strap
was 1.2 um from the chunk SRAM's centre, and only 18 V4 cuts joined its VDD
rows to M5. Each SRAM now has a macro grid of its own, with M5 straps on a
1.08 um pitch and a VDD and VSS pair astride its centre line, joined to the
core grid's M6. The chunk SRAM has 126 V4 cuts on VDD.

The tile's register insertion was 213.2 ps in run 0012 against its share of
180 ps. The clock tree, its clock gates and the SRAM clock buffers are now
SLVT, which is 17% faster than LVT at SS at the tree's loads.

2. Results
==========

The figures of the two runs are shown in the following table. Insertion and
skew are those of the tile's own report at its port, which is driven by a
BUFx2 as the sign-off configuration drives it.

================================== ================== ==================
Figure                             Run 0012           Run 0013
================================== ================== ==================
IR drop, VDD                       2.24% (15.7 mV)    0.93% (6.5 mV)
IR drop, VSS                       1.26% (8.85 mV)    0.54% (3.7 mV)
Insertion, mean at SS and FF       213.2, 124.7 ps    182.4, 114.8 ps
Skew at SS and FF                  44.3, 27.8 ps      25.5, 18.1 ps
SRAM clock offsets, SS             -82.9 to -86.7 ps  -79.6 to -84.2 ps
SRAM clock offsets, FF             -51.5 to -55.4 ps  -53.6 to -58.3 ps
Worst setup slack, func, SS        +97.0 ps           +129.9 ps
Worst hold slack, func, FF         +4.1 ps            +2.8 ps
Hold buffers                       550, 2.44%         526, 2.34%
Power at TT                        21.0 mW            21.2 mW
Placed instances                   12,463             12,446
Wire                               70,693 um          70,799 um
================================== ================== ==================

Global routing needed four extra passes to clear its overflow and ended
with none. Its cause was not read. Detailed routing went
from 4,324 violations to none in its stubborn-tile passes. DRC found no
violation beyond 16,399 stock markers, and 29 of 30 mutants are caught.

3. Notes
========

The SRAM taps are chosen in the tree step's hook, whose wire model for
clock nets is the platform's 51 ohm/um and not the tree's M5. The routed
offsets in the table were measured after extraction and meet the schedule's
FF bound of -45 ps, so the tile was not rebuilt for it. The CTS hooks were
reworded after this run (the clock-gate procedure became
``clock_cells_to_flavour``) without a change to the cells it swaps.
