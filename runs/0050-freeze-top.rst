.. ----------------------------------------------------------------------------
.. 0050-freeze-top.rst  Full pass of the top on RTL freeze 1.1
.. ----------------------------------------------------------------------------

=======================================
0050 Full pass of the top on freeze 1.1
=======================================

After run 0049 the register block went back to its 1.0 form (commit
123aa36). Only top-level RTL changed, so the tile of run 0049 was kept (its
routed database is byte for byte the same) and the top was rebuilt on a
fresh clone of 123aa36 at 8 threads: ``make top-clean top-eco``, then the
sign-off of both levels, the scan flush, the four-state check, the
measurements and the hand-off, as ``make signoff`` runs them. The base
layout's crossings first failed on a naming point (section 2), so the top's
sign-off ran with the crossing list of commit 03106e3. The run took 115
minutes. The ECO's func step restarted the router three times on DRT-1231
and its shift step changed 194 cells.

1. Sign-off
===========

The top passes every check of the design, timing and layout, crossings
included, and fails only on the tile's result, the die-area goal and the
record of 1.0::

    PASS  crossings    9 of 9 items passed, 66 s
    PASS  slack        33 of 33 items passed, 135 s
    PASS  drc          3 of 3 items passed, 986 s
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  goals        4 of 6 items passed, 0 s
    FAIL  record       9 of 18 items passed, 0 s
    SIGNOFF FAIL csirx (not signed off): 26 passed; failed: levels, goals, record
    SIGNOFF FAIL csirx_slice (not signed off): 25 passed; failed: slack, record

The tile fails as in run 0049 (hold at FF -2.3 ps on 5 scan-input
endpoints). The pending row of the die-area goal in this clone named the
goal without its item and is corrected in ``signoff/pending``.

2. Crossing names
=================

The top bit of each elastic buffer's Gray pointer equals the binary
pointer's, so synthesis keeps one register for both. It kept ``rd_ptr[3]``
in run 0049 and ``rd_gray[3]`` here, and the list of four full names then
failed on ``rd_ptr``, which matched no crossing. The list now names the
pointers by their ``wr_`` and ``rd_`` prefixes, and the entry passes on both
layouts with 24 crossings.

3. Figures
==========

The project's measurements on the routed and extracted layouts are given in
the following table with those of runs 0046 and 0049.

=============================== ================= ================= ================= ==========
Figure                          0046 (1.0)        0049 (aa5ebe2)    0050 (123aa36)    Limit
=============================== ================= ================= ================= ==========
Die, um                         324.00 x 129.60   302.40 x 120.96   303.75 x 121.50   2.5:1
Cells, sign-off's count         71,502            43,789            44,638            about
                                                                                      48,000
Standard-cell area, routed      9,667.4 um2       6,641.7 um2       6,719.2 um2
Flat utilization                53.7%             53.2%             53.0%             53 +/- 1.6
Top setup at SS, func           +123.4 ps         +180.3 ps         +202.5 ps         0
Top hold at FF, func and shift  +2.3, +3.9 ps     +2.0, +2.0 ps     +2.6, +4.2 ps     0
Flat setup, func SS             +123.4 ps         +30.7 ps          +30.7 ps          0
Flat hold, func and shift FF    +2.3, +2.8 ps     +0.1, +0.1 ps     +0.1, +0.1 ps     0
Insertion at SS                 322.3 ps          333.9 ps          345.2 ps          350 ps
Skew, SS and FF                 41.8, 44.4 ps     56.9, 54.8 ps     58.2, 54.7 ps     80 ps
Largest offset                  88.3 ps           85.6 ps           85.6 ps           +/-120 ps
Hold buffers                    3.34%             4.27%             4.58%             8%
SLVT cells                      3.54%             5.34%             5.44%             28%
IR drop, summed                 2.55%             2.37%             2.35%             3%
Scan flush                      16 of 16          16 of 16          16 of 16          every chain
Hand-off read-back              58 of 58          58 of 58          58 of 58          every view
=============================== ================= ================= ================= ==========

The top has 16,862 cells in 2,546.6 um2 and each tile 6,944 in 1,043.2 um2.
Insertion rose to 345.2 ps, 4.8 ps inside its limit, at the bit parser's
stream registers of tile 3, the farthest from the clock root. The loops keep
their slack of run 0049 (header +327.4 ps, lanes +312.6 and +294.6 ps at
SS). The four-state check passes.

4. Not checked
==============

DRC ran on sampled windows, LVS traces metal without device extraction, and
slack at SRAM pins rests on the SRAMs' typical-only view, as in 1.0.
