.. ----------------------------------------------------------------------------
.. 0002-slice-first-synthesis.rst  Tile cell count and the scan swap's step
.. ----------------------------------------------------------------------------

=================================================
0002 Slice tile first synthesis and the scan swap
=================================================

The slice tile ``csirx_slice`` was synthesized from the first RTL with all
its units (commit f77ec41) and taken through placement on 8 threads. The
flow was the one later committed as 07e8283, except that the scan swap ran
in the PRE_FLOORPLAN hook. This run fixed the cell count of the tile and
moved the swap to a later step.

1. Cell count
=============

The synthesized cells of each unit are shown in the following table, against
the plan's estimate. The counts are Yosys's, with every module kept. The
chunk buffer and the line store include their SRAM wrappers' tie cells.

====================== ========== =========== =========
Unit                   Plan cells Synthesized Area um2
====================== ========== =========== =========
Bit parser             3,700      5,818       660.6
Predictor (two lanes)  1,400      3,150       379.1
Chunk buffer           400        1,125       151.9
Line store             1,800      1,128       192.3
Slice control          500        408         48.5
Tile top level         none       198         25.4
Total                  7,800      11,827      1,457.8
====================== ========== =========== =========

The tile has 11,830 cells at its first synthesis, the three SRAMs among
them, which is 52% above the plan. The bit parser and the two predictor
lanes (1,450 cells each) account for most of it, while the line store and
the slice control came out smaller than planned. The netlist holds 1,479
flops, 41 clock gates and 1,054 buffers from ABC. Global placement removed
1,050 of those buffers and added 366. With the change of section 2, 11,529
instances were placed, 44% above the plan's 8,000 and within the
specification's ceiling of 16,000 cells.

2. Scan enable at the floorplan repair
======================================

With the flops swapped before the floorplan, the floorplan's repair found
every scan enable pin failing and could move nothing::

  [INFO RSZ-0094] Found 1520 endpoints with setup violations.
     0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -4511.854 | -5923.9 | -6547089.0 | 1520 | u_bit_parser/_10930_/SE
  [WARNING RSZ-0062] Unable to repair all setup violations.

At that step ``scan_en`` drives all 1,479 SE pins and the 41 clock gates
unbuffered, so its slew stands for every path, and 1,200 iterations of the
repair went by without a move. Buffering belongs to the placement stages,
which repair the net once cells have places.

The swap now runs in POST_FLOORPLAN, after that repair
(``flow/slice/scan_insert.tcl``), and the outline hook counts the area the
swap will add, so the core is sized exactly as before. The results before
and after the change are shown in the following table. The RTL gained two
flops between the runs.

================================= =================== ===================
Figure                            Swap before repair  Swap after repair
================================= =================== ===================
Floorplan repair, failing ends    1,520               0
Floorplan repair WNS              -4,511.9 ps         none
Placed worst slack, flow SDC      +57.7 ps            +94.8 ps
Scan flops                        1,479               1,481
================================= =================== ===================

The flow SDC leaves ``scan_en`` free, so its worst placed path after the
change runs from ``scan_en`` through its buffer tree to an SE pin.

3. Not checked
==============

The functional-mode report did not exist yet, so this run has no figure in
func. Run 0003 gives them.
