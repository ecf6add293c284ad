.. ----------------------------------------------------------------------------
.. 0046-release.rst  Clean make signoff and release 1.0
.. ----------------------------------------------------------------------------

===========================================
0046 Clean make signoff and release 1.0
===========================================

``make signoff`` ran once on a fresh clone of commit 6ddaa97, with an empty
build folder, 8 threads for the flows and 4 jobs for sign-off. It rebuilt the
tile and the top from synthesis to GDS, ran the top's ECO in one ``make
top-eco``, judged both levels whole, and ran the scan flush, the four-state
check, the measurements and the hand-off. It ended with exit status 0 after
159 minutes (845 CPU minutes). The two ``--release`` runs then judged the same
build from the tree of commit a19dc11, which differs from 6ddaa97 only in the
documents, and both ended ``SIGNOFF PASS``.

.. image:: 0046-release.png

1. Repeatability
================

Both levels were rebuilt bit for bit. The tile's routed netlist and DEF equal
those of run 0044's tile, and the top's base netlist, DEF, routed and filled
databases equal those of run 0045. The ECO took the same steps as the
hand-run ECO of run 0045, including one restart of the router on DRT-1231,
and its final netlist and DEF equal run 0045's::

    [INFO FLW-0440] ECO func: 11 cells changed, 62 nets of theirs and of 28 neighbours routed again.
    [ERROR DRT-1231] Pin u_link/u_eb1/words\[20\]$_DFFE_PP_/SE does not have access point
    [WARNING FLW-0441] ECO func: nets of u_link/u_eb1/words\[20\]$_DFFE_PP_ routed again after DRT-1231.
    [INFO FLW-0440] ECO shift: 181 cells changed, 1098 nets of theirs and of 587 neighbours routed again.

Every figure below is therefore equal to run 0045's.

2. Sign-off
===========

Inside ``make signoff`` both levels ended ``SIGNOFF PASS``::

    SIGNOFF PASS csirx_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS csirx: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone stood in a folder without the locked limits beside it, so these two
runs compared no lock. The release runs, ``signoff run signoff/csirx_slice.toml
--release`` and ``signoff run signoff/csirx.toml --release`` from the working
tree with the same build, passed the lock too::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1246 s
            note: the deck ran on 86 of the die's 429 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS csirx: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS csirx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

DRC is judged on a sample of 10 um windows, 36 of the tile's 77 and 86 of the
top's 429. Further draws with other seeds are listed in section 4.

3. Project checks
=================

The project's checks inside the same ``make signoff`` gave the following
figures, on the routed and extracted layouts of both levels.

=============================== ====================================== ==============
Check                           Figure                                 Limit
=============================== ====================================== ==============
Scan flush, routed netlists     16 of 16 chains, tile 2 of 2           Every chain
Four-state reset check          Pass                                   No unknown
Flat utilization                53.7%                                  53% +/- 1.6
core_clk insertion, SS          322.3 ps, 8,277 sinks                  350 ps
Skew, SS and FF                 41.8 and 44.4 ps                       80 ps
Offsets                         Largest 88.3 ps, within 12.2 ps of the +/-120 ps
                                schedule
Hold buffers                    3.34% of 9,667.3 um2                   8%
SLVT cells                      2,530 of 71,502, 3.54%                 28%
IR drop, summed                 2.55% (top 1.62%, tile 0.93%)          3%
Flat setup, func and shift, SS  +123.4 and +4,986.5 ps                 0
Flat hold, func and shift, FF   +2.3 and +2.8 ps                       0
Header loop, SS                 Setup +256.8 ps, hold +31.5 ps         0
Predictor lanes, SS             Setup +320.1 and +307.9 ps             0
Hand-off read-back              58 of 58 lines pass                    Every view
=============================== ====================================== ==============

4. Further DRC draws
====================

The DRC check was run again on the same build with other draws of windows,
``signoff run --only drc --seed N``, each with an out folder of its own. Every
draw passed, as shown in the following table.

======= ================ ================================ ================
Level   Seeds            Windows a draw                   Result
======= ================ ================================ ================
Tile    11 to 14         36 of 77                         Pass, 0 errors
Top     11 to 17         86 of 429                        Pass, 0 errors
======= ================ ================================ ================

The draws overlap, and which windows they covered was not counted, so part
of each die is still unchecked by the deck.

5. Not done
===========

The ``rebuilt`` and ``faults`` checks have nothing to judge, since no view is
committed and no project fault is listed. LVS traces metal and vias to the
pins but extracts no device, and the SRAMs are black boxes taken as their LEF
pins. The SRAMs have only the kit's typical Liberty view, derated by 10%, so
the slack of paths that start or end at an SRAM pin is an estimate.
