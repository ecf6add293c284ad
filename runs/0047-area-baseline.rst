.. ----------------------------------------------------------------------------
.. 0047-area-baseline.rst  Area of release 1.0 by unit and level
.. ----------------------------------------------------------------------------

==========================================
0047 Area of release 1.0 by unit and level
==========================================

``make area-report`` was run on the build of run 0046, the clean ``make
signoff`` of commit 6ddaa97, whose RTL, constraints and flow are those of
release 1.0 (commit a19dc11). The report reads each level's mapped netlist
(``1_2_yosys.v``) and its database after detailed placement
(``3_place.odb``), and takes every cell's area from the SS Liberty files of
the LVT and SLVT cells. Taps, fill and SRAMs are left out and tie cells are
counted, as in sign-off's count. The tile counts four times in the totals.

1. By unit at synthesis
=======================

The following table gives each module's own cells, summed over its
instances.

===========  ====================  =========  =====  =====  ========
Level        Module                Instances  Cells  Flops  Area um2
===========  ====================  =========  =====  =====  ========
csirx_slice  csirx_bit_parser      1          5792   431    646.0
csirx_slice  csirx_predictor_lane  2          2844   210    346.8
csirx_slice  csirx_line_store      1          1126   474    192.2
csirx_slice  csirx_chunk_buffer    1          1078   231    147.4
csirx_slice  csirx_slice_control   1          408    65     48.5
csirx_slice  csirx_predictor       1          250    24     27.1
csirx_slice  csirx_slice           1          198    46     25.4
csirx_slice  csirx_line_ram        2          2      0      0.1
csirx_slice  csirx_chunk_ram       1          1      0      0.0
csirx        csirx_elastic_buffer  3          2973   912    452.7
csirx        csirx_demux_slice     4          2449   668    353.5
csirx        csirx_apb_regs        1          2699   277    314.3
csirx        csirx_header_check    3          1644   261    250.4
csirx        csirx_unpack          1          2019   212    236.9
csirx        csirx_link_gearbox    1          1437   216    174.8
csirx        csirx_payload_crc     1          1082   54     160.6
csirx        csirx_link_front      3          876    210    123.3
csirx        csirx_align           1          781    181    106.0
csirx        csirx_event_count     11         763    108    92.8
csirx        csirx_output_stage    4          656    132    81.5
csirx        csirx_event_cdc       1          417    184    67.3
csirx        csirx_packet          1          244    85     36.5
csirx        csirx_sync            39         156    78     28.4
csirx        csirx_config_cdc      1          167    46     23.3
csirx        csirx_reset_sync      5          30     10     5.2
csirx        csirx_demux           1          27     5      3.6
csirx        csirx_clock_mux       5          15     0      1.5
csirx        csirx                 1          9      0      0.6
===========  ====================  =========  =====  =====  ========

2. By level
===========

Each level is given once in the following table, at synthesis and after
detailed placement.

===========  ======  ===========  ===========  =========  ============  ============  ==========
Level        Copies  Synth cells  Synth flops  Synth um2  Placed cells  Placed flops  Placed um2
===========  ======  ===========  ===========  =========  ============  ============  ==========
csirx_slice  4       11699        1481         1433.4     11529         1481          1518.2
csirx        1       18444        3639         2513.2     18218         3639          2752.2
===========  ======  ===========  ===========  =========  ============  ============  ==========

Over the design, 1.0 has 64,334 placed cells in 8,824.9 um2 of standard
cells, against the requirements' estimate of about 48,000 instances. This
placed area is the baseline of the 15% recovery. Sign-off's count of the
final layouts, with clock, hold and ECO buffers, is 12,446 a tile and 21,718
at the top (71,502 in all, 9,667.4 um2), the same figures that the report
gives on the two ``6_final.odb`` databases.

Flops make the largest single share. A scan flop (SDFHx1) is 0.3645 um2, so
the 9,563 flops of the design are 3,486 um2 or 40% of the placed area, and
the scan swap alone adds 0.073 um2 a flop to the mapped netlist's
DFFHQNx1. The tile's placement repair adds no cell, and the top's adds 23
buffers, so the growth from synthesis to placement is the scan swap and the
tie cells, less the mapping buffers that the floorplan removes.

3. Routed growth of 1.0
=======================

The top's outline is sized from its scan netlist and from the tiles'
Liberty views, which hold a tile's routed cells and its SRAMs' Liberty area.
The growth to the flat area that the measurement counts (cells, taps and
the SRAMs' outlines) is taken from these two layouts. The measurement's cell
tables of run 0046 give the following areas.

==================================  ============  ==========  ======
Figure                              Outline um2   Routed um2  Growth
==================================  ============  ==========  ======
Top cells and taps, scan netlist    2,775.5       3,163.2     1.140
Tile view (cells, taps and SRAMs)   4,618.5       4,715.7     1.021
==================================  ============  ==========  ======

4. Check of the report
======================

The report stops on a missing netlist or database, on a netlist without
modules, on a cell without a Liberty area and on an instance of a type it
does not know. It was seen to fail on an empty build folder::

    area_report: no netlist /work/main/build/slice/results/asap7/slice/base/1_2_yosys.v
    make: *** [flow/area.mk:14: area-report] Error 1

A first version counted tie cells as physical cells, which left 347 cells a
tile out of the placed count. Its placed count of the final tile (12,099)
then disagreed with sign-off's 12,446, and the report now counts them.
