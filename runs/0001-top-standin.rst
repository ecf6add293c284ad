.. ----------------------------------------------------------------------------
.. 0001-top-standin.rst  Top level placed on a stand-in tile
.. ----------------------------------------------------------------------------

=========================================
0001 Top level placed on a stand-in tile
=========================================

The top level ``csirx`` was synthesized from the RTL at commit 900006d and
taken through placement with the flow of commit 95e82ce, on 4 threads. No
placed tile existed yet, so the four tiles were stood in for by a LEF of the
plan's 65 x 100 um with its signal pins on M5 at the north edge and VDD and
VSS straps on M7, and by a Liberty view with 30 ps of setup and 280 ps of
clock-to-output at SS. Every timing figure below is therefore an estimate.

.. image:: 0001-top-standin.png

The picture was drawn from ``3_place.odb`` by ``flow/top/picture.py``
(``make top-picture``). Grey are the tiles, blue the link, green the APB
registers, orange the slice demux and red the output stages.

1. First synthesis
==================

Two faults stopped synthesis before it counted anything. The parser reads
every module of ``rtl/``, and the tile's SRAM wrappers name the kit's SRAM
macros, which the top does not load::

  rtl/csirx_chunk_ram.sv:14:3: error: unknown module 'fakeregfile_64x64'
  rtl/csirx_line_ram.sv:18:3: error: unknown module 'fakeram_256x128'

With the SRAMs' Liberty views added to the synthesis libraries, the tile's
own RTL then handed its localparams to the black-boxed instances::

  ERROR: Module `csirx_slice' referenced in module `csirx' in cell `u_slice3'
  does not have a parameter named 'TAG_WIDTH'.

``csirx_slice.sv`` now stays out of the top's sources, and the tile's
Liberty view stands for it. The top's own cells at this first synthesis are
listed in the following table, against the plan's 16,000.

======================== ======= ========= ======
Unit                     Cells   Area um2  Flops
======================== ======= ========= ======
Elastic buffers (x3)     4,981   741.7     1,467
APB registers            4,044   500.6     627
Slice demux              2,476   357.1     673
Alignment, header checks 2,465   353.3     442
RAW unpack               2,303   274.8     325
Gearbox                  1,465   179.4     216
Payload CRC              1,087   159.6     54
Output stages (x4)       656     81.5      132
Packet filter            369     57.7      148
Resets and clock muxes   66      9.4       16
Total                    19,912  2,715.2   4,100
======================== ======= ========= ======

The count is 24% above the plan. The APB registers (4,044 against 1,800) and
the demux (2,476 against 700) account for most of it, while the packet layer
(payload CRC, filter and unpack, 3,759 against 4,500) came out smaller.

2. Floorplan
============

The floorplan figures are shown in the following table.

==================================== ==============================================
Item                                 Result
==================================== ==============================================
Die                                  300 x 120 um, 2.5:1, long side north
Core                                 1.08 um inside the die
Tiles                                R0, south edge on the core's first row, at
                                     x = 32.346, 99.522, 166.698, 233.874 um
Channels between tiles               2.176 um (two halos of 1.08 um)
West region                          30.19 um wide
North strip                          17.72 um above the tiles
Pins                                 239 north and 119 west, all on track
==================================== ==============================================

The west region is narrower than the plan's 40 um because of the three
channels and the halo of tile 0. It holds 3,555 um2, while the 2,978 um2 of
cells need about 5,000 um2 at the placement density of 0.6, so the placer
moved 63% of the link's cells into the strip above tiles 0 and 1. The strip
had room for them and no path suffered, so the channels were kept.

The power grid passed ``check_power_grid`` on VDD and VSS, with the tiles'
M7 pins joined to the M8 straps. The via arrays above M6 were measured in the
database, as the deck was not run.

======== ============================= ==============================
Cut      Array                         Cut spacing (deck minimum)
======== ============================= ==============================
V6       4 x 7 cuts of 32 nm           46 nm (45 nm)
V7       21 x 7 cuts of 32 nm          46 nm (45 nm)
V8       14 x 14 cuts of 40 nm         74 nm (57 nm)
======== ============================= ==============================

3. Placement
============

Scan swapped 4,060 flops to SDFH and kept the 30 synchronizer flops plain.
The eight chains of the top were stitched after global placement, with 575,
575, 575 and 576 flops on ``clk_core``, 456 on each trio clock and 391 on
``clk_apb``. 19,399 instances were placed, with 2,978 um2 of cell area.

The figures in func from ``make top-report`` are shown in the following
table. The flow's own SDC leaves ``scan_en`` free, and in that mode the worst
path was ``scan_en`` into ``core_clk`` flops at -1,839 ps, because the port's
pclk input delay of 2,000 ps falls under the crossing bound of 1,176 ps. The
report therefore reads the project's SDC in func.

================================== =========== =====================================
Figure                             Result      Note
================================== =========== =====================================
Setup WNS, SS, func                +228.1 ps   Estimate, stand-in tile view
Setup TNS, SS, func                0.0 ps
Hold WNS, FF, func                 -5.5 ps     Ideal clocks, before hold repair
Trial global route overflow        0           Usage at most 26% (M2)
================================== =========== =====================================

The worst paths ran from the tiles' ``scan_out`` pins to the ports, and
within the elastic buffers' read side::

  228.1  u_slice3  (port)        u_slice3/scan_out[1] -> scan_out[7]
  266.4  u_link/u_eb1 u_link/u_eb1  rd_slot[1]/QN -> u_link/u_eb1/rd_slot[2]/D

4. Floorplan check
==================

``scripts/check_floorplan_top.tcl`` passed every check on this database. To
see it fail, tile ``u_slice2`` was turned to MX and the pins ``px0_valid``
and ``px0_fs`` were swapped in a copy of the database, which it rejected::

  FAIL  tile_orientation: u_slice2 MX (target R0)
  FAIL  tile_pins: u_slice2: 124 signal pins off the north edge
  FAIL  pin_order_north: 239 pins west to east from tw0_clk to px3_le,
        first difference: px0_fs where px0_valid belongs
  CHECK FAILED: 5 checks missed

5. Not checked
==============

No DRC or drop analysis was run on the grid, and the timing has no tile
behind it. The ``scan_en`` paths of the flow's own mode were not repaired,
since they fail on the constraints and not on the layout.
