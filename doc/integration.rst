.. ----------------------------------------------------------------------------
.. integration.rst  Notes for placing Settat-CSIRX in a chip
.. ----------------------------------------------------------------------------

==============================
Settat-CSIRX integration notes
==============================

Settat-CSIRX is delivered as one hard block, ``csirx``. It takes a
three-trio C-PHY link at its north edge and drives four pixel streams to the
ISP front end from the same edge. Four copies of the slice tile
``csirx_slice`` stand in a row along its south side, and the top's own logic
fills a west region beside them and a strip above them. A chip with a main
and a telephoto sensor places two instances.

The figures below are those of release 1.4, measured on the layouts of run
0057, which are not signed off. The open items are listed in the
verification plan, section 7.

1. Outline and pins
===================

1.1 Outline
-----------

The die is derived at the floorplan of every build, so it follows the
netlist. It is sized so that the top's cells, with 14% added for the
clock, repair and hold buffers of the routed layout, and the cells and SRAMs
of the four tiles fill 53% of the core. The die is 2.5 times as wide as it
is high, with its long side north, and the core stands 1.08 um inside it on
every side. The height is rounded up to a multiple of 0.54 um, and it grows
further if the tile row would leave less than 30 um for the west region or
12 um for the north strip. The outline is shown in the following table.

==================== ==================================================
Figure               Run 0057
==================== ==================================================
Die                  306.45 x 122.58 um (37,565 um2)
Core                 304.29 x 120.42 um
Flat utilization     53.2%
Tile                 63.936 x 101.25 um, four copies in R0
Tile origins         x = 42.768, 108.864, 174.960 and 241.056 um,
                     y = 1.08 um
West region          41.7 um wide, from the core's west edge to tile 0
North strip          19.2 um high, from the tile row to the core's north
                     edge
==================== ==================================================

1.2 Pin order
-------------

Every signal pin is on the north or the west edge, and the south and east
edges carry none. Pins are 0.4 um long, on M5 at the north edge and on M4 at
the west edge, and the pins of each span are spread evenly over it on
routing tracks. The order below is given for the block in R0.

The north edge faces the PHY and the ISP front end. Its 239 pins run from
west to east in the order shown in the following table, so that seen from
the north, where the PHY and the ISP front end sit, they run from right to
left. Buses run from the highest bit down, west to east. The PHY therefore
belongs at the north-west, over the west region, and the ISP front end along
the rest of the edge.

===== ================================================ =====================================
Order Pins                                             Span
===== ================================================ =====================================
1     ``tw0_clk``, ``tw0_rst_n``, ``ppi0_data[31:0]``, First third of the west region
      ``ppi0_valid``
2     Trio 1, in the same order                        Second third of the west region
3     Trio 2, in the same order                        Last third of the west region
4     ``core_clk``, ``core_rst_n``                     2 um from 60% of the way across
                                                       tile 0
5     ``px0_data[27:0]``, ``px0_valid``, ``px0_fs``,   From the core pins to the east side
      ``px0_fe``, ``px0_ls``, ``px0_le``               of tile 0
6     Stream 1, in the same order                      Over tile 1
7     Stream 2, in the same order                      Over tile 2
8     Stream 3, in the same order                      Over tile 3
===== ================================================ =====================================

The core pins stand inside the span of tile 0 and not at the west end of the
tile row, because the ``core_clk`` trunk to the far tile is then about 50 um
shorter. The positions of the north pins are shown in the following table,
as the centres of the first and last pin of each group, measured from the
die's west edge in the top's routed layout.

======================================== ========= ===================
Pins                                     Count     x (um)
======================================== ========= ===================
``tw0_clk``, ``tw0_rst_n``               2         1.260, 1.644
``ppi0_data[31:0]``, ``ppi0_valid``      33        2.028 to 14.412
``tw1_clk``, ``tw1_rst_n``               2         14.796, 15.180
``ppi1_data[31:0]``, ``ppi1_valid``      33        15.564 to 27.948
``tw2_clk``, ``tw2_rst_n``               2         28.332, 28.716
``ppi2_data[31:0]``, ``ppi2_valid``      33        29.100 to 41.484
``core_clk``, ``core_rst_n``             2         81.612, 82.620
Stream 0                                 33        83.484 to 106.332
Stream 1                                 33        109.836 to 171.852
Stream 2                                 33        175.932 to 237.948
Stream 3                                 33        242.028 to 304.044
======================================== ========= ===================

The west edge holds the 119 APB, interrupt and test pins, spread over the
core's height from south to north in the order shown in the following table.
Buses run from the highest bit down, south to north.

===== ===================================================================
Order Pins
===== ===================================================================
1     ``pclk``, ``presetn``
2     ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
      ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
      ``apb_pslverr``
3     ``irq``
4     ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
      ``scan_out[15:0]``
===== ===================================================================

The groups span the heights shown in the following table, as the centres of
their first and last pin, measured from the die's south edge.

================================================= ======= ===================
Pins                                              Count   y (um)
================================================= ======= ===================
``pclk``, ``presetn``                             2       1.596, 2.604
APB requests, ``apb_psel`` to ``apb_pwdata``      47      3.612 to 50.172
``apb_prdata``, ``apb_pready``, ``apb_pslverr``   34      51.180 to 84.588
``irq``                                           1       85.596
``scan_clk``, ``test_mode``, ``scan_en``          3       86.604 to 88.620
``scan_in[15:0]``                                 16      89.628 to 104.796
``scan_out[15:0]``                                16      105.804 to 120.972
================================================= ======= ===================

2. Clocks
=========

The block takes five functional clocks and one test clock, as shown in the
following table. No phase relation is assumed between any two of them, and
a word clock may stop while its trio is idle. Insertion is taken at SS from
the clock pin, for ``core_clk`` on the routed and extracted layouts of both
levels and for the other clocks at the top's clock tree step.

============ ============== ========= ======================== =====================================
Clock        Port           Frequency Source                   Insertion at SS, runs 0055, 0056
============ ============== ========= ======================== =====================================
``core_clk`` ``core_clk``   850 MHz   Chip clock controller    Tile clock pins 123.0 to 136.3 ps
                                                               at the tree, the latest sink of both
                                                               levels 336.9 ps (run 0057)
``tw0..2``   ``tw0_clk`` to 428.6 MHz PHY, one word clock for  126.6 to 139.8 ps
             ``tw2_clk``              each trio
``pclk``     ``pclk``       200 MHz   APB bridge               169.5 to 183.8 ps
``scan_clk`` ``scan_clk``   100 MHz   Tester, in test only     Not recorded
============ ============== ========= ======================== =====================================

The chip's clock trees must balance each clock pin against their own sinks
by the insertion above, so that the chip's registers at the pixel streams
and at APB line up with the block's. The Liberty views hold the block's
trees, so chip timing sees these delays without added latency. The
specification plans at most 350 ps for ``core_clk``, 100 ps for the trio
clocks and 250 ps for ``pclk`` at SS (section 9.3). The trio trees exceed
their plan by up to 40 ps, because each starts at its test clock mux and an
SLVT root buffer. The PPI ports are timed at the pin and meet both setup and
hold with these trees, so the trio figure is a plan and not a limit.

Inside each tile the four SRAM clock pins are scheduled early, so that the
SRAMs' 50 ps hold is met without hold buffers (specification section 9.4).
The schedule is the same in every tile and is written by ``make handoff`` as
``skew_schedule.csv``. Its intended offsets and the offsets on the tile's
routed layout, measured against the mean of the tile's registers, are shown
in the following table.

================================================ =============== =============== ==============================
Pin in each tile                                 SS, intended    FF, intended    Serves
                                                 and routed      and routed
================================================ =============== =============== ==============================
``u_line_store/u_line_ram0/u_sram/clk``          -85.0, -82.7 ps -48.0, -54.0 ps Input hold and read path
``u_line_store/u_line_ram1/u_sram/clk``          -85.0, -87.6 ps -48.0, -57.3 ps Input hold and read path
``u_chunk_buffer/u_chunk_ram/u_sram/wclk``       -85.0, -79.3 ps -48.0, -54.0 ps Write port input hold
``u_chunk_buffer/u_chunk_ram/u_sram/rclk``       -85.0, -78.9 ps -48.0, -53.6 ps Input hold and read path
================================================ =============== =============== ==============================

No routed offset is more than 9.3 ps from its intended value. In the
block, measured against the mean of every ``core_clk`` register of both
levels, the four tiles give the same offsets: -86.8 and -91.4 ps for the
line RAMs and -83.8 and -83.4 ps for the chunk RAM's write and read clocks
at SS, and -56.1, -59.2, -56.1 and -55.7 ps at FF. The largest distance from
the intended value is 11.2 ps (run 0057).

3. Resets
=========

Each domain has a reset pin of its own, active low, as shown in the
following table. Assertion is asynchronous, and release passes a two-stage
synchronizer, so a domain's reset ends at the second rising edge of its
clock after the pin rises.

============================== ============================== ==========================================
Pin                            Domain                         Note
============================== ============================== ==========================================
``core_rst_n``                 Core logic and all four tiles  Streams idle, outputs at 0 during reset
``tw0_rst_n`` to ``tw2_rst_n`` Write side of each trio        With its word clock stopped, the trio
                                                              stays in reset until the clock runs
``presetn``                    Registers, counters, interrupt ``apb_pready`` is 0 from the assertion
                                                              until the reset ends
============================== ============================== ==========================================

The resets can be released in any order, and each domain can be reset alone
while the others run. What each reset alone does is given in the
specification, section 7. After a core reset, a packet is received in full
when its first words come 24.6 ns or more after ``core_rst_n`` rises (as
built, at a depth of 8). Earlier words can be discarded, because the core
side stays disabled until its configuration has come back through the
configuration handshake, and because a start written first after the reset
can belong to a packet that the reset cut on another trio.

``apb_pready`` falls with ``presetn`` without waiting for ``pclk``, because
it is gated by the APB side's synchronized reset, and it returns to 1 when
that reset ends. A transfer whose access cycle meets the reset therefore
waits and is served after it, and a transfer in the first ``pclk`` cycle
after the reset ends is served normally.

Alignment matches the trios' packet starts by the time at which they came on
the link (specification section 2.6). A packet whose start one trio lost, to
a disable, a trio or core reset or an elastic buffer overflow, is discarded
on every trio, and a header mismatch drops only its own packet. The packets
after it are received when their first words come within 11.7 ns of each
other and more than 15.3 ns after the lost packet's first words (as built).
Closer than that, the ports cannot tell the lost packet's late start from
the next packet's, so a reset given while short packets stream back to back
can cost a few packets more. A reset is therefore best given while the link
is idle.

With ``test_mode`` at 1 the synchronizers pass their pins straight through,
so each reset pin reaches its whole domain. The tester holds all five reset
pins inactive (high) through scan shift and capture, and the constraints of
the shift mode hold them at 1 by case analysis.

4. Port budgets
===============

Every output is driven by a register, and every input except the clocks,
resets and ``test_mode`` is captured by a register. Only the APB address and
control pass through logic first, the access decode, inside their 2.5 ns
budget. The functional budgets are shown in the following table. An input budget
is the delay outside the block before the pin, and an output budget the
delay outside the block after the pin, including the setup of the chip's
register. The minimum is the hold budget.

============== ================ ================ ==============================================================
Clock          Input max, min   Output max, min  Ports
============== ================ ================ ==============================================================
``twN``        930, 120 ps                       ``ppiN_data``, ``ppiN_valid``
``core_clk``                    530, 0 ps        ``pxS_*``
``pclk``       2,500, 0 ps                       ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
                                                 ``apb_pwdata``
``pclk``                        2,500, 0 ps      ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
``pclk``                        2,750, 0 ps      ``irq``
Chain's domain 10% of period, 0 10% of period, 0 ``scan_in``, ``scan_out``
============== ================ ================ ==============================================================

The PPI budgets are taken from the word clock at the pin, since the PHY
stands beside the PPI pins. Every other budget is taken from the mean
arrival of its clock at the top's own registers.

The chain ends carry no data outside test, so their functional budget is
nominal, and their real budget is that of shift (section 6.2). In the
functional mode ``test_mode`` and ``scan_en`` are held at 0 by case analysis.
The reset pins are bounded by one core period (1,176 ps) from the pin to
their synchronizers and carry no hold or removal check, so the chip's reset
nets need no timing at the boundary. The fall of ``apb_pready`` with
``presetn`` passes the clear of the APB reset synchronizer, which is not a
timed arc.

In every mode each input is timed with a ``BUFx2_ASAP7_75t_L`` driving it,
and each output with a load of 5 fF. A chip net that is longer or more
heavily loaded should get a buffer beside the pin, because the block's
timing and slew were closed for these values alone.

5. Power
========

5.1 Grid and supply pins
------------------------

The block is supplied through its M9 straps, which are its VDD and VSS pins.
M8 and M9 carry power only, and signals use M2 to M7. The abstract obstructs
every layer that the block uses over its whole outline, so the chip routes
nothing across the block. The layers of the top's grid are shown in the
following table, with the spacing between the VDD and the VSS strap of a
pair.

===== ================================================ ========== ========== ==========
Layer Shapes                                           Width um   Pitch um   Spacing um
===== ================================================ ========== ========== ==========
M1    Rails along the cell rows                        0.018      0.54
M2    Rails along the cell rows                        0.018      0.54
M5    Vertical straps                                  0.120      5.40       0.072
M6    Horizontal straps                                0.288      5.40       0.096
M7    Vertical straps from M6 to M8 in the top's own   0.544      10.80      4.856
      areas
M8    Horizontal straps over the core                  1.600      10.80      3.800
M9    Vertical straps over the core, the supply pins   1.600      21.60      9.200
===== ================================================ ========== ========== ==========

Each tile has a grid of its own up to M7, whose straps are the tile's supply
pins, and the top joins them to its M8 straps.

5.2 IR drop
-----------

The static drop limit is 3% of 0.70 V on each rail (21 mV). It is shared as
2% (14 mV) at the top and 1% (7 mV) in each tile, because the drops of the
two levels add. The analysis of both levels assumes 3 mW in each
``fakeram_256x128`` and 2 mW in each ``fakeregfile_64x64``, which is 32 mW
in the block's twelve SRAMs, and the specification estimates about 50 mW in
logic and clocks at TT. The chip's own drop up to the M9 pins is outside
this budget. The results are shown in the following table.

===== ====== ======================================================== =====
Level Share  Result                                                   Run
===== ====== ======================================================== =====
Tile  1%     0.69% on VDD, 0.67% on VSS                               0057
Top   2%     1.55% on the worse rail                                  0057
===== ====== ======================================================== =====

Sign-off reads 86.8 mW at TT for the whole block in the workload run, of
which 82.3 mW is in the four tiles (run 0057). One tile reads 20.6 mW, and
17.6 mW of it is in the tile's SRAMs (run 0057).

6. Test
=======

6.1 Scan chains
---------------

The block has 16 scan chains, as shown in the following table. No chain
crosses a domain, every chain holds at most 900 flip-flops, and the reset
synchronizers are on no chain. Each chain is non-inverting from its
``scan_in`` to its ``scan_out``. Clock gates are ``ICGx1`` cells
whose test enable is ``scan_en``.

======== ============================================ ============ ==================
Chains   Ports                                        Domain       Place
======== ============================================ ============ ==================
0 to 7   ``scan_in[2s+1:2s]``, ``scan_out[2s+1:2s]``  ``core_clk`` Two in each tile s
8 to 11  ``scan_in[11:8]``, ``scan_out[11:8]``        ``core_clk`` Top level
12 to 14 ``scan_in[14:12]``, ``scan_out[14:12]``      ``tw0`` to   Top level
                                                      ``tw2``
15       ``scan_in[15]``, ``scan_out[15]``            ``pclk``     Top level
======== ============================================ ============ ==================

The chains hold the flip-flops shown in the following table, from the
chain reports of the placed layouts of both levels. ATPG traces the chains
from the netlists of both levels.

============ ==================================
Chains       Flip-flops
============ ==================================
0 to 7       669 and 670 in each tile
8 to 11      500, 501, 500 and 501
12 to 14     291 each
15           391
============ ==================================

6.2 Shift
---------

In test, every domain runs on ``scan_clk`` through a test clock mux at the
root of its tree. The tester drives the pins as shown in the following
table.

=========================================== ============================================
Pins                                        In test
=========================================== ============================================
``test_mode``                               1 throughout
``scan_en``                                 1 in shift, 0 in capture
``scan_clk``                                100 MHz (10 ns)
All five reset pins                         Held inactive (high) through shift and
                                            capture
``core_clk``, ``twN_clk``, ``pclk``         Held low, as in the scan flush
``scan_in``, PPI and APB inputs             Driven on ``scan_clk``
``scan_out``, streams, APB outputs, ``irq`` Strobed on ``scan_clk``
=========================================== ============================================

The tester takes 40% of the scan period (4.0 ns) outside the block, with a
minimum of 0, at ``scan_en`` and at every port of the last two rows. The
reference is the mean arrival of ``scan_clk`` at the top's own registers.
``scan_en`` is left free in the shift mode, so shift
and capture are both timed at 100 MHz.

The shift repair gives the tester's inputs 15 ps more hold margin than
the rest, so the scan inputs need no delay outside the block.

7. Two instances
================

The chip places two instances, one for the main sensor and one for the
telephoto sensor. The two share nothing, and each has the connections in the
following table for itself.

============== ====================================================================
Group          Pins
============== ====================================================================
Link           ``tw0_clk`` to ``tw2_clk``, ``tw0_rst_n`` to ``tw2_rst_n``,
               ``ppi0_*`` to ``ppi2_*``, from its own PHY
Core           ``core_clk``, ``core_rst_n``
Streams        ``px0_*`` to ``px3_*``, to its own input of the ISP front end
APB            ``pclk``, ``presetn``, and an ``apb_psel`` for a 4 KB window
Interrupt      ``irq``
Test           ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
               ``scan_out[15:0]``, 16 chains for each instance
============== ====================================================================

8. Hand-off views
=================

``make handoff`` collects the views of both levels as sign-off judged them,
the top's from its final database, as shown in the following table. NAME is
``csirx`` for the top and ``csirx_slice`` for the tile, and CORNER is ``ss``,
``tt`` or ``ff``.

============================ ===========================================================
File                         Content
============================ ===========================================================
``NAME.gds``                 Layout; the top's has the four tiles merged
``NAME.lef``                 Abstract with the signal pins, the supply pins and every
                             used layer obstructed
``NAME_CORNER.lib``          Timing model with the clock trees inside and no source
                             latency, written one corner a session
``NAME.v``                   Routed netlist; the top's holds each tile as an instance
                             of ``csirx_slice``
``NAME_CORNER.spef``         Parasitics from sign-off's extraction, with ``|`` as the
                             path divider
``NAME_MODE_CORNER.sdc``     Constraints of ``func`` and ``shift`` at each corner, with
                             the port budgets' reference registers resolved
``skew_schedule.csv``        Intended and routed offsets of the 16 SRAM clock pins in
                             the four tiles, with the path each serves
``readback.txt``             Read-back of every view
============================ ===========================================================

The port budgets count from the mean clock arrival at the level's own
registers, and the register nearest that mean differs between corners, so
each corner has its SDC. Each view is read back once: OpenSTA on the netlist,
SPEF and SDC of each mode and corner reproduces sign-off's worst setup and
hold slack within 1 ps, each Liberty view holds every port of its netlist,
and KLayout finds the LEF's outline and every LEF pin in the GDS. The three
tile views share the library name ``csirx_slice``, so a timing session loads
one corner's view.

9. Software
===========

After reset the receiver is disabled. Software writes FORMAT and CTRL.VC,
then sets CTRL.ENABLE, and waits for STATUS.CONFIG_DONE before it relies on
the new configuration. Configuration should be changed only while the
receiver is disabled. A change while it is enabled takes effect at a packet
boundary, and each tile takes FORMAT.DEPTH and FORMAT.BLOCKS when the line's
LS marker reaches it, a few core cycles after the line's header, so every
compressed line is decoded whole under one depth and one block count
(specification section 6). The counters are read and cleared by software,
and the interrupt is served from IRQ_STATUS. The registers are listed in the
interface specification, section 3.
