.. ----------------------------------------------------------------------------
.. 0020-scan-flush.rst  Scan shift simulation through every chain
.. ----------------------------------------------------------------------------

==============================
0020 Scan flush of both levels
==============================

Sign-off does not trace scan chains, so each chain of the tile and of the
top is flushed here in a shift simulation of its placed netlist. The run was
started with ``make scan-flush``, which calls ``scripts/scan_flush.py`` on
both levels.

1. Setup
========

The netlists were written by OpenROAD from each level's ``3_place.odb``.
At the top, each of ``u_slice0`` to ``u_slice3`` is the tile's own placed
netlist, so the tile chains are shifted through the tile's flops and not
through a model. Logic cells and flops come from the ASAP7 typical Liberty,
read by Yosys. The clock gates, which Liberty describes only by a state
table, get a latch model from the script, and the SRAMs take their models
from ``sim/``. Icarus runs the netlists with zero delay.

The bench holds ``test_mode`` and ``scan_en`` at 1 and clocks ``scan_clk``
at 100 MHz, with the functional clocks held low and every reset released.
Each chain receives eight ones and its own number in eight bits, then
``1101 0011`` repeated. The eight ones never occur in the pattern, so only
the true delay lines the output up with the input, and a chain that reads
another chain's input does not line up at all. A chain passes when its
``scan_out`` shows the input exactly as many rising edges later as the
flow's chain report (``3_scan_chains.rpt`` of each level) gives flops, and
not inverted.

SDFH has only QN, so every stage inverts. The flow ends a chain of odd
length on an inverter and one of even length on a buffer, so the pattern is
expected true at every ``scan_out``. The script also holds each chain's
domain, as the report gives it, against the specification's chain table.

2. Results
==========

Every chain passed at both levels, as shown in the following table. The
tile alone took 23 s, and the top with its four tiles 147 s for 821 shift
cycles, of which 13 s were compilation.

===== ============= ========== ========= ======== ======== ======
Chain Ports         Domain     Flops in  Expected Measured Result
===== ============= ========== ========= ======== ======== ======
0     scan_in[0]    core_clk   u_slice0  740      740      PASS
1     scan_in[1]    core_clk   u_slice0  741      741      PASS
2     scan_in[2]    core_clk   u_slice1  740      740      PASS
3     scan_in[3]    core_clk   u_slice1  741      741      PASS
4     scan_in[4]    core_clk   u_slice2  740      740      PASS
5     scan_in[5]    core_clk   u_slice2  741      741      PASS
6     scan_in[6]    core_clk   u_slice3  740      740      PASS
7     scan_in[7]    core_clk   u_slice3  741      741      PASS
8     scan_in[8]    core_clk   top       627      627      PASS
9     scan_in[9]    core_clk   top       628      628      PASS
10    scan_in[10]   core_clk   top       628      628      PASS
11    scan_in[11]   core_clk   top       628      628      PASS
12    scan_in[12]   tw0        top       441      441      PASS
13    scan_in[13]   tw1        top       441      441      PASS
14    scan_in[14]   tw2        top       441      441      PASS
15    scan_in[15]   pclk       top       391      391      PASS
===== ============= ========== ========= ======== ======== ======

The tile level alone gave the same result for its chains 0 and 1 (740 and
741). The longest chain is 741 flops, within the specification's 900, and
the chains hold 10,149 flops in all.

3. Broken chains
================

Two copies of the tile netlist were edited under ``build/checks/broken`` and
flushed with ``--slice-netlist``, as shown in the following table. In the
first, the scan input of the flop at position 370 of chain 1
(``u_line_store/word1[1]``) was tied to 0, which cuts the chain. In the
second, the next flop's scan input was taken from position 369, which
bypasses one flop.

======================== ======== ======== ============ ======
Netlist                  Chains   Expected Measured     Result
======================== ======== ======== ============ ======
Chain 1 cut, tile        1        741      none         FAIL
Chain 1 bypassed, tile   1        741      740 inverted FAIL
Chain 1 cut, top         1 3 5 7  741      none         FAIL
======================== ======== ======== ============ ======

In each case chain 0 and every top chain still passed, and the script ended
with ``SCAN FLUSH FAIL`` and exit status 1. The tile's output for the cut
was the following.

.. code-block:: text

   == slice: build/checks/broken/csirx_slice_cut.v
   chain domain    holder    expected measured  result
       0 core_clk  tile           740      740  PASS
       1 core_clk  tile           741     none  FAIL
   SCAN FLUSH slice FAIL: 2 chains in 17 s

   SCAN FLUSH FAIL

4. Limits
=========

The flush runs on placed netlists before clock-tree synthesis and with
zero delay, so it proves the chains' connection and order but not shift
timing, which sign-off's shift mode judges. Capture with ``scan_en`` at 0
is not simulated. The top's database is judged with the tile netlist from
the tile's own database, which must be the tile that the top was placed
with, since the script does not compare the two.
