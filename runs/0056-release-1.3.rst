.. ----------------------------------------------------------------------------
.. 0056-release-1.3.rst  Repair ECO and sign-off of release 1.3
.. ----------------------------------------------------------------------------

=================================================
Run 0056: repair ECO and sign-off of release 1.3
=================================================

1. Run
======

Run 0055 left the top of release 1.3 routed, with its repair ECO still in
detailed routing. Run 0056 took the build of run 0055 further at commit
5e01287, whose RTL, constraints and flow are those of 085f237 (the commits
between them change documents, ``signoff/pending`` and the header-check
proof's script). The stage script compared each stage's inputs by content
and found the tile, its views and the top's base unchanged, so ``make
top-eco`` started at the ECO. The remaining targets of ``make signoff`` then
ran in its order on that build, at 8 threads for the flows and 4 jobs for
sign-off, with the lock in place.

The tile's sign-off ran while the ECO was routing, since the tile's build
was complete. It gave the figures of run 0055 again:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 867 s
   PASS  mutants      2 of 2 items passed, 1531 s
   SIGNOFF PASS csirx_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

2. Repair ECO
=============

The func step found one endpoint under its 2 ps margin and added one hold
buffer. The shift step found 166 endpoints under its 5 ps margin at -8.6 ps
and added 178 cells, of which the resizer reports 39 as hold buffers:

.. code-block:: text

   worst slack min 1.25
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0440] ECO func: 1 cells changed, 5 nets of theirs and of 2 neighbours routed again.
   [ERROR DRT-1231] Pin u_link/u_align/words_left\[12\]$_DFFE_PP_/SE does not have access point
   [WARNING FLW-0441] ECO func: nets of u_link/u_align/words_left\[12\]$_DFFE_PP_ routed again after DRT-1231.
   worst slack min -8.57
   [INFO RSZ-0046] Found 166 endpoints with hold violations.
   [INFO FLW-0440] ECO shift: 178 cells changed, 1097 nets of theirs and of 605 neighbours routed again.

The func step took 62 minutes and the shift step 41. The router's first
iteration covers the whole die in about 10 minutes on this top, and the
func step ran it twice, once more after DRT-1231. It then ran all 64
iterations, because 391 markers stayed. A separate session that only read
the base's final database and routed it, with no change at all, found the
same 391 markers (Metal Spacing on M1 and M2, 247 of them on clock nets of
the tree's non-default rule), so they are the base routing's and not the
ECO's. The shift step's routing ended with 0 markers after four iterations.
Sign-off's rule check of the final database reads 0 violations, as in
run 0054.

3. Sign-off and scripts
=======================

The top's sign-off ended as follows:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      6 of 6 items passed, 1438 s
   PASS  ir           2 of 2 items passed, 1546 s
   PASS  mutants      2 of 2 items passed, 3097 s
   PASS  drc          3 of 3 items passed, 3116 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS csirx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The scan flush passed on all 16 chains (the tile's 669 and 670 flops, the
top's 500, 501, 500 and 501 on ``core_clk``, 291 on each word clock and 391
on ``pclk``). The four-state check passed, and the header-check proof on
the routed top passed on 115 registers and nets.
``make measure`` passed every target that sign-off does not measure, and
``make handoff`` wrote the views of both levels and passed all 58 read-back
lines. The ``--release`` runs then judged the same build from the tree of
the commit that renewed ``runs/signoff.csv``, each with an out folder of its
own. Both ended ``SIGNOFF PASS``, and their record checks found the figures of
``runs/signoff.csv`` again:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS csirx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS csirx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A release run counts the mutants caught by the design's own twelve runs
alone. The tile's draw then leaves the word-0 term of ``read_blocked`` as a
fourth survivor (28 of 30), which ``word0_read`` catches (verification plan
section 5.3).

.. image:: 0056-top-units.png

.. image:: 0056-tile-units.png

4. Results
==========

The figures of both levels against release 1.2 are shown in the following
table, from sign-off, ``make measure`` and ``make area-report``.

================================= ===================== =====================
Figure                            1.2 (run 0054)        1.3 (run 0056)
================================= ===================== =====================
Top setup at SS, func and shift   +168.2, +5,077.2 ps   +210.0, +5,054.1 ps
Top hold at FF, func and shift    +3.1, +2.9 ps         +4.1, +3.8 ps
Flat setup at SS, func            +46.7 ps              +56.5 ps
Flat hold at FF, func and shift   +3.1, +2.9 ps         +4.1, +3.8 ps
Tile setup at SS, hold at FF      +41.4, +4.7 ps        +50.9, +4.6 ps
Placed cells (area report)        37,911                39,496
Cells in the final layouts        45,885                47,945
Flat utilization                  53.2%                 53.3%
Insertion at SS, latest sink      324.3 ps              322.0 ps
Skew at SS and FF                 49.6, 56.1 ps         36.4, 53.6 ps
Largest routed SRAM offset        85.3 ps               91.4 ps
Hold buffers                      5.98%                 5.98%
SLVT cells                        5.00%                 5.24%
IR drop, top and tile             1.60%, 0.75%          1.55%, 0.69%
Power at TT, whole block          86.4 mW               86.9 mW
================================= ===================== =====================

5. Not run or open
==================

* No single ``make signoff`` from an empty build folder has run on 1.3. The
  tile came from a clean ``make signoff`` of 6c29c58 that was stopped in the
  top's clock tree, and the top's base from ``make top-clean top-eco`` at
  085f237 (run 0055).
* The ECO's detailed routing is the slow part of the build: 62 minutes for
  one hold buffer in func. Ending the ECO's routing once the markers stop
  falling would save most of it, and has not been tried.
* The DRC deck ran on 81 of the top's 403 windows, as in run 0054.
