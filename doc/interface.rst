.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and access rules of Settat-CSIRX
.. ----------------------------------------------------------------------------

=====================================
Settat-CSIRX interface specification
=====================================

This document gives what is seen at the ports and registers of ``csirx`` and
of its slice tile ``csirx_slice``. The packet formats and the decoding rules
are in the specification.

1. Top-level ports
==================

The top level's ports are listed in the following table, where N is a trio
(0 to 2) and S a stream (0 to 3). North pins run from west to east in the
order trio 0, trio 1, trio 2, ``core_clk`` and ``core_rst_n``, then streams
0 to 3.

===================== ====== ======= ====== ===================================
Port                  Dir    Clock   Edge   Description
===================== ====== ======= ====== ===================================
``twN_clk``           in             North  Word clock of trio N, up to 428.6 MHz
``twN_rst_n``         in     async   North  Reset of trio N, active low
``ppiN_data``         in     twN     North  [31:0] PPI word
``ppiN_valid``        in     twN     North  PPI word valid
``core_clk``          in             North  Core clock, 850 MHz
``core_rst_n``        in     async   North  Core reset, active low
``pxS_data``          out    core    North  [27:0] pixel pair
``pxS_valid``         out    core    North  Pixel pair valid
``pxS_fs``            out    core    North  Frame start pulse
``pxS_fe``            out    core    North  Frame end pulse
``pxS_ls``            out    core    North  First pair of a line
``pxS_le``            out    core    North  Last pair of a line
``pclk``              in             West   APB clock, 200 MHz
``presetn``           in     async   West   APB reset, active low
``apb_psel``          in     pclk    West   APB select
``apb_penable``       in     pclk    West   APB enable
``apb_pwrite``        in     pclk    West   APB write
``apb_paddr``         in     pclk    West   [11:0] byte address
``apb_pwdata``        in     pclk    West   [31:0] write data
``apb_prdata``        out    pclk    West   [31:0] read data
``apb_pready``        out    pclk    West   Ready, 0 during reset
``apb_pslverr``       out    pclk    West   Error response
``irq``               out    pclk    West   Interrupt, active high
``scan_clk``          in             West   Test clock, 100 MHz
``test_mode``         in     static  West   Test clock and reset bypass select
``scan_en``           in     scan    West   Scan shift enable
``scan_in``           in     scan    West   [15:0] chain inputs
``scan_out``          out    scan    West   [15:0] chain outputs
===================== ====== ======= ====== ===================================

Every output is driven by a register, and ``apb_pready`` is its register
gated by the APB side's synchronized reset. Every input except the clocks, resets
and ``test_mode`` is captured by a register on its own clock. The PPI words
go straight into the elastic buffer's word registers under the write enable,
and the APB address and control pass through the access decode ahead of
their registers, well inside their 2.5 ns budget.

2. Slice tile ports
===================

The tile ``csirx_slice`` has all its signal pins and its clock pin on its
north edge. Its reset is synchronous and comes from the top's core reset
synchronizer. All outputs are driven by registers, and all inputs are
captured by registers except ``cw_valid`` and ``cw_data``, which go straight
to the chunk SRAM's write enable and write data. The SRAM's clock is
scheduled early (specification section 9.4), which gives these two pins the
hold margin that a register would. The ports are listed in the following
table.

======================= ====== =================================================
Port                    Dir    Description
======================= ====== =================================================
``core_clk``            in     Core clock
``core_rst_n``          in     Synchronous reset, active low
``scan_en``             in     Scan shift enable
``scan_in[1:0]``        in     Chain inputs
``scan_out[1:0]``       out    Chain outputs
``cw_valid``            in     Chunk word valid
``cw_data[63:0]``       in     Chunk word
``cw_last``             in     Last word of a chunk, with ``cw_valid``
``cw_mark_valid``       in     Marker valid
``cw_mark[2:0]``        in     Marker code (specification, section 5.1)
``cw_slot_free``        out    Pulse: one chunk slot has been read out
``cw_entry_free``       out    Pulse: one order-queue entry has been taken
``cfg_depth[1:0]``      in     Pixel depth: 0 is 10, 1 is 12, 2 and 3 are 14 bits, taken at each LS marker
``cfg_last_block[7:0]`` in     Blocks per slice line minus one, taken at each LS marker
``po_valid``            out    Pixel pair valid
``po_data[27:0]``       out    Pixel pair
``po_fs``               out    Frame start pulse
``po_fe``               out    Frame end pulse
``po_ls``               out    First pair of a line
``po_le``               out    Last pair of a line
``st_width_error``      out    Pulse: a block width of 16 or more
``st_line_cut``         out    Pulse: a line ended early
======================= ====== =================================================

``cw_valid`` and ``cw_mark_valid`` are never asserted in the same cycle. A
chunk is the run of words up to and including the one with ``cw_last``, at
most eight words. Compressed chunks always have eight words.

A RAW chunk word holds two pairs: bits [27:0] the first, bits [55:28] the
second, bit 56 and bit 57 mark each pair valid, and bit 58 and bit 59 mark
each pair as the last of its line. Bits [63:60] are 0. A word may hold one
valid pair only at the end of a line.

3. Registers
============

The registers are 32 bits wide at word addresses, as listed in the following
table. Reads of unused bits return 0. An access to an address that is not
listed or not a multiple of 4, or a write to a read-only register, gets
``apb_pslverr`` and has no effect. ``apb_pready`` is 1 except from the assertion of ``presetn`` until
the APB side's reset ends, so every access takes the two APB cycles and an
access that meets a reset waits for its end.

======= ============ ===== ============= =========================================
Address Name         Type  Reset         Fields
======= ============ ===== ============= =========================================
0x000   ID           RO    0x4353_5258   Block identifier
0x004   CTRL         RW    0x0000_0000   [0] ENABLE, [7:4] VC
0x008   FORMAT       RW    0x00FF_0130   [5:0] DT, [9:8] DEPTH, [23:16] BLOCKS
0x00C   STATUS       RO    0x0000_0000   [0] CONFIG_DONE, [1] CONFIG_BUSY
0x010   IRQ_STATUS   W1C   0x0000_0000   One bit per event, see below
0x014   IRQ_ENABLE   RW    0x0000_0000   One bit per event
0x020   CNT_HDR_FIX  RC    0             [15:0] corrected headers
0x024   CNT_HDR_ERR  RC    0             [15:0] header errors
0x028   CNT_HDR_MIS  RC    0             [15:0] header mismatches
0x02C   CNT_CRC_ERR  RC    0             [15:0] payload CRC errors
0x030   CNT_LEN_ERR  RC    0             [15:0] length errors
0x034   CNT_OVERFLOW RC    0             [15:0] elastic buffer overflows
0x038   CNT_DROP     RC    0             [15:0] dropped chunks and markers
0x03C   CNT_WIDTH    RC    0             [15:0] width errors, all tiles
0x040   CNT_CUT      RC    0             [15:0] cut lines, all tiles
0x044   CNT_FRAME    RC    0             [15:0] frame end packets accepted
0x048   CNT_LINE     RC    0             [15:0] lines accepted, RAW and compressed
======= ============ ===== ============= =========================================

FORMAT.DT is the compressed data type. It is taken as the compressed type
only when it names a long type other than 0x2B to 0x2D, and a short or RAW
type keeps its own use. FORMAT.DEPTH is the pixel depth of compressed lines
(0 is 10, 1 is 12, 2 and 3 are 14 bits), and FORMAT.BLOCKS the blocks per
slice line minus one (255 gives 2,048 pixels a slice). STATUS.CONFIG_DONE is
1 when the core side holds the last written configuration or, when none has
been written since the APB reset, the reset configuration. STATUS.CONFIG_BUSY
is 1 while a transfer is in flight.

Counters saturate at 0xFFFF. "RC" means that a read returns the count and a
write of any value clears it. A line is counted when its packet passes the
filter, even if it is then dropped for a length error, and a frame when its
frame end packet passes the filter.

The events, in the same bit order in IRQ_STATUS and IRQ_ENABLE, are shown in
the following table. A status bit is set when its event has crossed to
``pclk``, and the counter of the same event increments in that cycle.
``irq`` is the OR of the IRQ_STATUS bits whose IRQ_ENABLE bit is set. It is
driven by a register and follows those bits by one ``pclk`` cycle.

=== =============== =================================
Bit Event           Counter
=== =============== =================================
0   HDR_FIX         CNT_HDR_FIX
1   HDR_ERR         CNT_HDR_ERR
2   HDR_MIS         CNT_HDR_MIS
3   CRC_ERR         CNT_CRC_ERR
4   LEN_ERR         CNT_LEN_ERR
5   OVERFLOW        CNT_OVERFLOW
6   DROP            CNT_DROP
7   WIDTH           CNT_WIDTH
8   CUT             CNT_CUT
9   FRAME           CNT_FRAME
=== =============== =================================

4. Where requests meet
======================

The outcome where two requests meet on one register, slot or word is shown
in the following table.

=============================================== ================================
Requests in the same cycle                      Outcome
=============================================== ================================
W1C of an IRQ_STATUS bit and its event arriving The bit stays set
Counter write and an increment of that counter  The counter holds the increment
Counter read and an increment                   The read returns the old value
Configuration write while a transfer is busy    The new value follows when the
                                                transfer ends, so the core side
                                                always ends with the last write
Two writes to a configuration register          The later one is sent
Demux write and tile read of one chunk slot     Cannot happen: a slot is written
                                                only while free
Line-store read and write of one word           The read of row *y* - 2 comes
                                                first, then row *y* overwrites it
Events from several tiles in one cycle          Each is counted
=============================================== ================================
