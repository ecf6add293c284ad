.. ----------------------------------------------------------------------------
.. 0010-slice-clock-tree.rst  Slice tile clock tree and early SRAM clocks
.. ----------------------------------------------------------------------------

================================================
0010 Slice tile clock tree and early SRAM clocks
================================================

The tile as placed by the flow of commit 6f66084 was taken through the clock
tree stage with ``make slice-cts`` on 8 threads, by the flow of commit
8277952. This run fixed how the SRAM clock pins are hung on the tree and gave
the tile's first clock figures.

1. Tree
=======

The tree is built from BUFx12f alone, with clock wires modelled on M5
(``set_wire_rc -clock -layer M5``). The four SRAM clock pins of the skew
schedule ``flow/slice/skew_schedule.csv`` are taken off ``core_clk`` before
the builder runs. The builder put the 41 clock gates on a tree of their own
and the 191 ungated registers on another, and balanced the two with 17 delay
buffers::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 41 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 191 sinks.
  [INFO CTS-0036]  inserted 17 delay buffers

The figures after repair and legalization, with placement parasitics, are
shown in the following table. Insertion and skew are taken over the 1,481
register clock pins, each pin's arrival midway between early and late.

============================== ========== ========== ==========================
Figure                         SS         FF         Note
============================== ========== ========== ==========================
Insertion, mean                230.6 ps   133.2 ps   Plan's share 180 ps at SS
Insertion, least and most      215.8 to   124.2 to
                               246.0 ps   144.7 ps
Skew                           30.1 ps    20.5 ps    Limit 80 ps
Hold buffers                   476        476        34.7 um2, 2.12% of
                                                     1,633.0 um2
============================== ========== ========== ==========================

The insertion is 51 ps over the tile's share. Most of it is the path through
a clock gate, since an ICGx1 drives each gated branch, and the register tree
was delayed to match it.

2. Early SRAM clocks
====================

Three ways of hanging the SRAM pins on the tree were tried. The offsets are
the pin's arrival less the registers' mean arrival at the same corner, and
the results are shown in the following table.

================================== ================== ================ ======
Method                             SS offsets         FF offsets       Skew
                                                                       SS
================================== ================== ================ ======
Pin on a tap net                   -54.7 to -109.3 ps -35.3 to -66.9   83.8
Own buffer, tap chosen once        -38.1 to -55.2 ps  -29.0 to -38.9   41.0
Own buffer, tap chosen again       -79.4 to -84.9 ps  -45.4 to -52.7   30.1
after legalization
================================== ================== ================ ======

Each SRAM clock pin loads 25 fF, about fifty flop clock pins. Hung straight
on a tap, two pins shared one net, slowed its registers and pushed the skew
over the limit. Each pin now has a BUFx12f of its own beside it, whose input
is moved to the ungated tap that brings the pin nearest -85 ps at SS while
it stays at least 45 ps early at FF. The eight best taps by driver arrival
and distance are tried with the buffer attached. Repair and legalization
then moved the pins by up to 40 ps, so the choice is made once more after
them, and global routing repairs the hold that this leaves. The final
choice was::

  [INFO FLW-0926] Clock pin u_line_store/u_line_ram0/u_sram/clk on clknet_1_1__leaf_core_clk by its buffer, -79.6 ps at SS and -46.9 ps at FF against -85 and -48.
  [INFO FLW-0926] Clock pin u_line_store/u_line_ram1/u_sram/clk on clknet_1_0__leaf_core_clk by its buffer, -79.4 ps at SS and -45.4 ps at FF against -85 and -48.
  [INFO FLW-0926] Clock pin u_chunk_buffer/u_chunk_ram/u_sram/wclk on delaynet_14_core_clk by its buffer, -84.8 ps at SS and -52.6 ps at FF against -85 and -48.
  [INFO FLW-0926] Clock pin u_chunk_buffer/u_chunk_ram/u_sram/rclk on delaynet_14_core_clk by its buffer, -84.9 ps at SS and -52.7 ps at FF against -85 and -48.

No late offset is scheduled. The placed tile had 165.7 ps of setup slack in
func and the predictor loop 319.1 ps, so no loop register needed one, and
the schedule holds the SRAM pins only. The hook stops on a late offset
rather than apply it.

3. Timing after the tree
========================

The SDC was read again on the built tree before repair, so the port budgets
count from the registers' mean arrival. With the flow SDC, which leaves
``scan_en`` free, the worst setup slack at SS was +15.2 ps, on the path from
``scan_en`` to a clock gate's SE pin. That path exists in shift only, where
the period is 10 ns. In func, with ``scan_en`` held at 0, the worst setup
slack at SS was +116.6 ps and the worst hold slack at FF +0.9 ps, below the
5 ps margin because the second choice of taps came after the repair.
Global routing then repaired 24 endpoints with 24 more hold buffers and
routed with no overflow.

4. Not checked
==============

The offsets here rest on placement parasitics. The routed offsets are in run
0011.
