.. ----------------------------------------------------------------------------
.. 0003-slice-placed.rst  Slice tile placed with scan, first baseline
.. ----------------------------------------------------------------------------

================================
0003 Slice tile placed with scan
================================

The slice tile was synthesized from the RTL at commit b27badf and placed
with the flow of commit ac26460 (``make slice-place``). This run is the
tile's first baseline and the source of the placed abstract that the top
level reads.

.. image:: 0003-slice-placed.png

The picture was drawn from ``3_place.odb`` by ``flow/common/layout_picture.py``
(``make slice-picture``). Grey are the SRAMs, blue the standard cells, orange
the M7 supply pins and red the signal pins on the north edge.

1. Floorplan
============

The outline hook sized the core from the scan netlist's cell area, as shown
in the following table.

=============================== ==============================================
Item                            Result
=============================== ==============================================
Cells after the scan swap       1,541.4 um2, with 4% repair allowance 1,603.0
SRAMs                           3,043.0 um2
Core                            68.20 x 105.03 um at 65%, aspect 0.65
Die                             68.202 x 107.73 um (2.16 um south strip,
                                0.54 um north strip)
Line-store SRAMs                MY at (0, 2.16) and R0 at (51.482, 2.16),
                                pin edges facing the column
Chunk SRAM                      R0 at (29.916, 73.44), under the chunk bus
Pins                            124 on M5 at the north edge, chunk bus
                                centred at x = 34.09 um
=============================== ==============================================

The grid passed ``check_power_grid`` on VDD and VSS. Each line-store SRAM
has 327 M4 to M5 vias on VDD and 330 to 440 on VSS, and the chunk SRAM 18
and 38, since one strap pair of the 5.4 um pitch crosses its 8.36 um. The
V6 arrays are 4 x 7 cuts of 32 nm at 46 nm spacing, against the deck's
45 nm. These were measured in the database, as the deck was not run.

2. Placement
============

The swap turned 1,481 flops into SDFH and took the 41 clock gates' SE pins
to ``scan_en``. The two chains were stitched after global placement with
740 and 741 flops. Chain 0 ends on a buffer and chain 1, of odd length, on
an inverter, so that neither inverts as a whole. The figures in func from ``make slice-report`` are shown
in the following table.

================================== =========== ================================
Figure                             Result      Note
================================== =========== ================================
Setup WNS, SS, func                +165.7 ps   Ideal clocks, target -59 ps
Setup TNS, SS, func                0.0 ps
Hold WNS, SS, func                 -9.7 ps     Before hold repair
Hold WNS, FF, func                 -11.7 ps    Before hold repair
Predictor loop, SS                 798.6 ps    Clock to D, slack +319.1 ps
Placed instances                   11,521      Without taps and SRAMs
Cell area                          1,517.9 um2
SLVT cells                         0
Utilization                        64.2%       Cells, taps and SRAMs
Trial global route overflow        0           Usage at most 37% (M3)
================================== =========== ================================

The loop's logic takes 738 ps of the 798.6 ps, after the 60.5 ps
clock-to-output, within its budget of 750 ps. The worst paths start at the
slice control's slot register and fan out to both predictor lanes through
placement buffers::

  165.66  u_slice_control/slot_pair[0] -> u_predictor/u_lane0/stage_above_clip[9]/D
  167.53  u_slice_control/slot_pair[0] -> u_predictor/u_lane0/stage_above_clip[2]/D
  170.21  u_slice_control/slot_pair[0] -> u_predictor/u_lane0/stage_term[15]/D

The resizer had nothing to repair after global placement, so the run used no
SLVT cell. The flow SDC, which leaves ``scan_en`` free, gives +94.1 ps, on
the path from ``scan_en`` through its buffer tree to an SE pin.

3. Checks
=========

``make slice-check`` passed all 20 of its checks on this database. To see
it fail, ``po_valid`` was moved to the west edge and the east SRAM was turned
to MY about its origin in a copy made in ``build/slice/bad``. The check
rejected it and make stopped with status 2::

  FAIL  macro_keepout: u_line_store/u_line_ram1/u_sram halo 2.160 x 1.080 um, 5924 cells inside
  FAIL  macro_orientation: u_line_store/u_line_ram1/u_sram MY, pins at x = 51.470, column at x = 34.101
  FAIL  chunk_sram_place: u_chunk_buffer/u_chunk_ram/u_sram between the line stores 0, in the north half 1
  FAIL  pin_side: 124 signal ports, 1 off the north edge po_valid
  CHECK FAILED: 4 checks missed

``signoff run signoff/csirx_slice.toml --early`` on ``3_place.odb`` gave
SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc
passed.

The run was repeated on 8 threads into a second work folder and on 4
threads as CI runs it. Every stage's database had the same checksum in all
three runs, ending at ef521665ec6f78f585fe for ``3_5_place_dp.odb``. The
flow took 6.5 minutes on 8 threads.

4. Abstract
===========

``make slice-abstract`` wrote ``csirx_slice.lef`` and one Liberty view a
session for the slow and the fast corner into ``build/slice/``. At the
smallest load, ``po_valid`` has 107.9 ps of clock-to-output in the slow
view and 54.8 ps in the fast one. The views are estimates for the top's
early work, with ideal clocks and placement parasitics.

5. Not checked
==============

The clock tree, hold repair, routing, DRC and drop analysis were not run.
The views were written from the flow SDC, whose ``set_driving_cell`` on the
clock port adds that driver to every arc of the views. The chains do not
follow the clock offset groups yet, as the skew schedule does not exist.
