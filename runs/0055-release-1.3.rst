.. ----------------------------------------------------------------------------
.. 0055-release-1.3.rst  New flow run and sign-off of release 1.3
.. ----------------------------------------------------------------------------

============================================
Run 0055: release 1.3, a new run of the flow
============================================

1. Cause
========

Eight recovery runs (verification plan section 1.2) fail on the RTL of
release 1.2 at ``EB_DEPTH`` 8 and 24, each on legal input (design review
VF-8 to VF-15). The mends change the alignment, the elastic buffer, the
payload CRC and the register block at the top, and the line store, slice
control, slice and predictor in the tile. The tile's cell area grew from
1,073.0 to 1,145.7 um2, and both outlines follow the netlist, so the release
is a new run of the flow rather than an ECO of 1.2's layout.

The first mend of the alignment, which gave up a held start only at a full
buffer or after 256 cycles, passed six of the eight runs. ``align_recover``
still failed, because trains of one- to five-group lines never fill a
buffer, and ``trio_reset_pulse`` failed, because dropping every held start
while a trio was down also dropped the other trios' starts of the first
packet after a short trio reset:

.. code-block:: text

   FAIL  align_recover: BENCH FAIL align_recover: receiver enabled 76 ns into a train of lines:
         stream 0 shows 27 of 44 expected events, CNT_HDR_MIS 17, CNT_OVERFLOW 8, CNT_LINE 23
   FAIL  trio_reset_pulse: BENCH FAIL trio_reset_pulse: trio 0 reset pulse 0.10 ns after an edge
         for 0.30 ns at pointer 5: stream 0 shows 6 of 30 expected events

The rule that 1.3 builds holds starts while a trio is down, keeps a full
buffer of one-word packets (``overflow_rate`` and ``overflow_burst`` hold
such buffers for up to 371 cycles), gives held starts up after 1,024
cycles, and, after a disable, a reset or an overflow, makes the trios whose
header differs from the newest start's pass their next start at a header
mismatch (specification section 2.6). Every run of the bench, the six extra
runs and the eight recovery runs then pass at depths 8 and 24.

2. Run
======

The tile was built by ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 6c29c58 with an empty build folder, at 8 threads. Its
RTL, constraints and flow are those of 085f237 (``git diff`` of the tile's
files between the two commits is empty). That run was stopped by hand in the
top's clock tree once ``align_recover`` and ``trio_reset_pulse`` had shown
that the alignment needed more work. The tile's sign-off then ran with
``--record`` on that build, from a checkout of 085f237:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS csirx_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top was rebuilt by ``make top-clean top-eco`` on the same build, three
times. The build of fa60943 read -1,452.3 ps of setup at the clock tree on
``apb_pready``, because the reset pins' one-period bound, applied to the
flow's path from ``presetn`` through the APB reset synchronizer's test
bypass, also took the 2.5 ns APB output budget. A bound on that path matched
no path in sign-off's modes, where the synchronizer's clear is not a timed
arc and shift holds the pin (``signoff --early``: 1 of 9 exceptions match no
path), so the path became a false path of the flow's own mode alone
(commit 3acf059). The last build, of 085f237, passed the clock tree with
+219.6 ps of setup at SS and +4.4 ps of hold at FF in the flow's own timing,
and was routed. Its die is 306.45 x 122.58 um (37,564 um2), inside the
specification's 35,900 to 38,000 um2 at 2.50:1.

The repair ECO's first step changed one cell, but its detailed routing met
DRT-1231 and routed every wire again:

.. code-block:: text

   [INFO FLW-0440] ECO func: 1 cells changed, 5 nets of theirs and of 2 neighbours routed again.
   [WARNING FLW-0441] ECO func: nets of u_link/u_align/words_left\[12\]$_DFFE_PP_ routed again after DRT-1231.

That routing and the shift step were still running when the session's time
for the run ended.

3. Results
==========

The tile's figures against release 1.2 are shown in the following table,
from the tile's sign-off report.

============================== ================= =================
Figure                         1.2 (run 0054)    1.3 (run 0055)
============================== ================= =================
Setup at SS, func              +41.4 ps          +50.9 ps
Hold at FF, func and shift     +4.7 ps           +4.6 ps
Placed cells                   7,358             7,742
Cell area                      1,073.0 um2       1,145.7 um2
Registers                      1,227             1,339
Outline                        63.45 x 100.44 um 63.936 x 101.25 um
Clock latency, skew at SS      not compared      194.4, 28.8 ps
IR drop                        0.75%             0.69%
Power at TT                    20.50 mW          20.59 mW
============================== ================= =================

The tile's registers grew by 112, most of them the queue of eight line
configurations and the depth that travels with each block through the
predictor. The predictor loop is not on the tile's worst path.

4. Not run or open
==================

* The top's repair ECO, its sign-off, the scan flush, the four-state check,
  the routed header-check proof, ``make measure`` and the hand-off views were
  not run on 1.3 in this run. They ran in run 0056, on this run's build.
* ``runs/signoff.csv`` still holds the figures of release 1.2, because no
  run of record of both levels of 1.3 has ended.
* No layout picture of 1.3 is committed, because ``make unit-pictures``
  draws the top's final database.
* The tile's chains now hold 669 and 670 flops, against 613 and 614 in 1.2,
  and the scan flush has not run on them.
