.. ----------------------------------------------------------------------------
.. integration.rst  Notes for integrating Settat-CSIRX in a chip
.. ----------------------------------------------------------------------------

==================================
Settat-CSIRX integration notes
==================================

Settat-CSIRX is delivered as one hard block, ``csirx``, which contains four
copies of the slice tile. A chip with a main and a telephoto sensor places two
instances. The instances share nothing, so each gets its own clocks, resets
and APB select.

1. Placement and pins
=====================

The block is a rectangle of 324.0 x 129.6 um with its long side north. The
PHY's PPI pins and the ISP front end's stream pins are on the north edge, in
the order trio 0 to 2, ``core_clk``, then streams 0 to 3, west to east, so the
PHY should sit at the north-west and the ISP front end along the north-east.
APB, the interrupt and the test ports are on the west edge. Signals use M1 to
M7. M8 and M9 carry power, and the M9 straps are the block's supply pins.

2. Clocks and resets
====================

The block needs ``core_clk`` at 850 MHz from the SoC clock controller, the
three recovered word clocks of the C-PHY at 428.6 MHz, ``pclk`` at 200 MHz
and ``scan_clk`` at 100 MHz in test. No phase relation is assumed between any
of them. A word clock may stop while its trio is idle.

Each reset is asynchronous in assertion and may be released at any time. The
resets can be applied in any order and one at a time. What each reset alone
does is given in the specification, section 7.

3. Timing at the boundary
=========================

The block's port budgets are shown in the following table. Input budgets are
the external delay before the pin, and output budgets the external delay after
it.

================= ================ ===================================== ================
Interface         Clock            Budget                                Reference
================= ================ ===================================== ================
PPI, trio n       ``tw``\ n        0.93 ns max, 0.12 ns min input        Clock at the pin
Pixel streams     ``core_clk``     530 ps output                         Mean clock arrival
APB               ``pclk``         2.5 ns input and output               Mean clock arrival
Interrupt         ``pclk``         2.75 ns output                        Mean clock arrival
================= ================ ===================================== ================

Inputs are timed with a ``BUFx2_ASAP7_75t_L`` driver and outputs with a 5 fF
load.

4. Test
=======

In test, ``test_mode`` is held at 1, every domain runs on ``scan_clk``, and
the reset synchronizers pass their reset pins through. Sixteen scan chains run
from ``scan_in[15:0]`` to ``scan_out[15:0]``. The chains are listed in the
specification, section 8.

5. Software
===========

After reset the receiver is disabled. Software writes FORMAT and CTRL.VC,
then sets CTRL.ENABLE, and waits for STATUS.CONFIG_DONE before it relies on
the new configuration. Configuration is changed only while the receiver is
disabled. Counters are read and cleared by software, and the interrupt is
served from IRQ_STATUS.
