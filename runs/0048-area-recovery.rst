.. ----------------------------------------------------------------------------
.. 0048-area-recovery.rst  Area recovery and RTL freeze 1.1
.. ----------------------------------------------------------------------------

=====================================
0048 Area recovery and RTL freeze 1.1
=====================================

Release 1.0 placed 64,334 cells in 8,824.9 um2 of standard cells over both
levels (run 0047). RTL freeze 1.1 (commit 123aa36) places 37,906 cells in
5,930.9 um2, 32.8% less, with the same ports, clocks, modes, clock gating,
scan chains, crossing schemes and ``EB_DEPTH`` of 8. The locked testbench
passes on it at both levels, with ``pixels_per_cycle`` at 8.0. The freeze
was first declared at commit aa5ebe2, with a smaller register block, and the
first full pass on it (run 0049) found that block's crossings out of scheme,
so the block went back to its 1.0 form (section 2). The tile's figures come
from ``make area-report`` on the build of commit 1012c91 and the top's from
the build of run 0050 (commit 123aa36), both at 8 threads, and the tile of
both is the same.

1. Synthesis mapping
====================

The flow's speed script for ABC restructures every module six times for
depth and then buffers and sizes. Three mappings were placed on 1.0's RTL
before any RTL change, and their figures are given in the following table.

============================== ============= ============= ============
Mapping                        Tile placed   Top placed    Tile slack
============================== ============= ============= ============
Speed script (1.0)             1,518.2 um2   2,752.2 um2   +153.6 ps
Stock area script (map -B 0.9) 1,546.8 um2   not placed    +122.5 ps
One &dch and &nf pass          1,383.8 um2   2,610.5 um2   +149.9 ps
============================== ============= ============= ============

The stock area script's older mapper gave more area than the speed script.
One choice-based mapping under the 1,176 ps period, followed by the same
buffering and sizing, took 8.9% from the tile and 5.1% from the top for 4 ps
of placed slack, since 1.0 had over 120 ps to spare. It is the mapping of
1.1 (``flow/common/abc_map.script``). The placement repair needed no change.
The tile's adds no cell. At the top, the timing-driven global placement
keeps 295 buffers of its repair on 82 nets (470 on 104 in 1.0), and the
repair after placement adds 13 buffers on long wires.

2. RTL
======

Each unit was read from its netlist against what it must do each cycle
(specification section 12.6), and changed in its own files. The following
table gives each module's own synthesized cells and area, summed over its
instances, for 1.0 and 1.1.

===========  ====================  =========  ============  ============  ========  ========  ======
Level        Module                Instances  1.0 cells     1.1 cells     1.0 um2   1.1 um2   Change
===========  ====================  =========  ============  ============  ========  ========  ======
Tile         bit parser            1          5,792         2,691         646.0     348.4     -46%
Tile         predictor lane        2          2,844         1,580         346.8     203.2     -41%
Tile         line store            1          1,126         741           192.2     135.6     -29%
Tile         chunk buffer          1          1,078         605           147.4     85.9      -42%
Tile         slice control         1          408           409           48.5      48.5      0%
Tile         predictor             1          250           86            27.1      11.4      -58%
Tile         tile glue             1          198           104           25.4      20.3      -20%
Top          elastic buffer        3          2,973         1,977         452.7     387.7     -14%
Top          demux slice           4          2,449         1,967         353.5     270.5     -23%
Top          APB registers         1          2,699         2,157         314.3     270.4     -14%
Top          header check          3          1,644         1,056         250.4     144.4     -42%
Top          RAW unpack            1          2,019         968           236.9     137.9     -42%
Top          link gearbox          1          1,437         773           174.8     115.3     -34%
Top          payload CRC           1          1,082         666           160.6     99.5      -38%
Top          link front            3          876           759           123.3     110.9     -10%
Top          align                 1          781           680           106.0     93.1      -12%
Top          event counters        11         763           654           92.8      84.3      -9%
Top          output stage          4          656           424           81.5      59.5      -27%
Top          event crossing        1          417           416           67.3      67.2      0%
Top          packet                1          244           243           36.5      36.7      0%
Top          configuration         1          167           144           23.3      22.5      -3%
===========  ====================  =========  ============  ============  ========  ========  ======

The bit parser's window now shifts down by the pop count instead of being
read by head index, and the body is kept as loaded, with each residual pair
taken at its end bit. The predictor lanes select the sum first and clip
once, with 16- and 17-bit sums, one compare of *a* with *c*, and the pair
multiplexer inside each lane. The line store holds one prefetch register
and writes a block's last pair directly, and the chunk buffer writes the
SRAM straight from the chunk port. At the top, the unpack and the gearbox
shift their beats into plain registers and pick one group or beat a cycle
through one AND-OR level, the header checks hold one pair and check the
second copy in place, the payload CRC keeps one data tree, the elastic
buffers read through a one-hot slot, the demux writers share their word
count and pair state.

The register block is in its 1.0 form. A smaller form, which read the core
side's held deltas on the APB side without registering them, was in the
first freeze. The sign-off's crossing check of run 0049 then found 1,656
crossings that no scheme lists, from the held word through logic into the
pclk counters, interrupt flags and clock-gate enables::

    FAIL  crossings    8 of 9 items passed, 232 s
            fail unlisted/func: 1656 crossings with no [[crossing]] entry: u_regs.u_event_cdc.delta[79] (core_clk) to u_regs.irq_status[9] (pclk).

A clock-gate enable that follows a word of the other domain can glitch while
that word changes, and 1.0's scheme registers the word on the APB side
first, so the block went back to 1.0. A further step, one shared adder for
every counter, was never taken in, since it lengthens a transfer that
carries several events by up to 22 ``pclk`` cycles.

3. By level
===========

The following table gives both levels at synthesis and after detailed
placement, with the worst setup slack at SS in the func mode after
placement (scan flops, clock gates, 5% OCV and uncertainty in).

=========== ================ ================ ================ ================ ============
Level       1.0 placed cells 1.1 placed cells 1.0 placed um2   1.1 placed um2   1.1 slack
=========== ================ ================ ================ ================ ============
Tile        11,529           6,193            1,518.2          939.1            +102.3 ps
Top         18,218           13,134           2,752.2          2,174.5          +241.1 ps
Design      64,334           37,906           8,824.9          5,930.9
=========== ================ ================ ================ ================ ============

Both slacks are inside the bound of -58.8 ps (5% of the period), and no unit
went back to its 1.0 form. The tile's worst path runs from the parser's
window count to its stream register, and the predictor loop has 302.4 ps of
slack. The top's worst path runs inside the align, from its header word
index to its fix flags, on the tile's routed views. The design places 21%
fewer cells than the requirements' estimate of 48,000, and no logic is added
to reach a size.

Hold before the clock tree is -37.0 ps at FF in the tile, at the chunk
SRAM's write data, which now comes straight from the pins against the
SRAM's 50 ps hold time with ideal clocks. The SRAM clock's early offset
takes that path's hold after the clock tree.

4. Outline
==========

The tile is sized from its own cells as in 1.0, at 65% of its core with the
same SRAM arrangement and chunk bus entry, to 63.45 x 100.44 um (1.0: 68.20
x 107.73 um). The top's outline is sized for 53% flat utilization of the
routed cells, with the growth of 1.0's routed layouts (run 0047): 1.14 for
the top's scan netlist and 1.021 for the Liberty view of each tile, which
holds the tile's routed cells and the SRAMs' Liberty area. The floorplans of
run 0050 report::

    [INFO FLW-0910] Tile outline: cells 942.8 um2 (placed 980.5), macros 3043.0 um2, core 63.45 x 97.74 um at 65%.
    [INFO FLW-0106] Die 303.750 x 121.500 um: top cells 2176.5 um2, 4 tiles of 4024.4 um2 (63.450 x 100.440 um), flat utilization 52.6%

The die is 303.75 x 121.50 um (36,906 um2) against 1.0's 324.0 x 129.6 um
(41,990 um2). The flat area that the outline plans is 2,176.5 x 1.14 + 4 x
4,024.4 x 1.021 = 18,917 um2, over a core of 35,992 um2. The locked goal of
41,200 to 43,700 um2 follows 1.0, so ``csirx:goals:die_area_um2`` stands in
``signoff/pending`` until it is set again from 1.1's figures. The top's
floorplan check now judges the flat utilization that the outline plans for
the routed cells. In CI, on the tile's placed views, it read 52.8% for the
routed cells and 51.0% for the placed ones on the first freeze, where it took
the placed figure before and failed. With a tile growth of 1.2 it fails at
60.8%.

5. Checks on the frozen RTL
===========================

The following checks ran on the RTL of commit 1012c91 for the tile and of
commit 123aa36 for the top.

=============================== ===================================================
Check                           Result
=============================== ===================================================
Bench, both levels              pass (15 of 15 and 20 of 20 items)
Coverage, tile                  98.7% of lines, 98.3% of branches
Coverage, top                   98.1% of lines, 96.8% of branches (1,221 of 1,245
                                and 551 of 569)
Mutants, tile                   28 of 30 and 18 of 20 (bars 26 and 14), two new
                                survivors (verification plan, section 5.1)
Mutants, top                    30 of 30 and 19 of 20, the survivor of 1.0 at its
                                line of 1.0
Four-state reset check          pass
Elastic buffer unit bench       pass at depths 8, 12 and 24
Early sign-off, both levels     pass on the placed databases
Floorplan checks, both levels   pass
=============================== ===================================================

The four-state reset check first failed to compile on the merged RTL, since
Icarus does not take a two-level select whose first index is a loop
variable. The bit parser, the unpack and the chunk buffer now use a
temporary or a generate loop there, with the same logic. The properties
that the testbench passes on but does not prove are listed in the
verification plan, section 5.2.
