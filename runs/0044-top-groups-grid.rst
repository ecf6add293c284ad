.. ----------------------------------------------------------------------------
.. 0044-top-groups-grid.rst  Top with balanced register groups and strip vias
.. ----------------------------------------------------------------------------

==================================================================
0044 Top with balanced register groups and the strip row's vias
==================================================================

The tile was rebuilt from its sources on a new machine (``make slice-final
slice-views``, 8 threads, flow unchanged since run 0013) and judged whole: it
ended ``SIGNOFF PASS`` with 28 checks and the figures of run 0013 to the
last digit (setup +129.9 ps, hold +2.8 ps). The top was then rebuilt from
synthesis to GDS (``make top-final``, 8 threads, commit 1878447) and judged
whole with a scratch configuration that reads its base layout (``signoff run
--out build/signoff_0044/csirx``, no ``--record``), and measured across both
levels by ``make measure`` on those layouts.

1. Causes and fixes
===================

**IR drop.** The strip's first cell row starts one halo (1.08 um) above the
tiles, and pdngen keeps its vias a full halo away from a macro, so the row's
lower rail (VDD) had no via over the tiles and was fed only from the west
region. The tiles' macro grid now has half a halo on its north side. At the
floorplan that rail has 181 vias on 60 strap positions along the whole die,
where it had none over the tiles.

**Skew.** The register arrivals at the tree were grouped by the cell that
drives each register's clock pin. Every group was tight (at most 5 ps), but
the groups spread from 254.9 to 317.4 ps at SS. The builder gives each clock
gate a subtree of its own without balancing them (a gate of the elastic
buffer's read side at 254.9 ps, the demux's gates of slice 0 at 317 ps), and
the ungated tree's root in the strip reaches the south of the west region
through 100 um of wire, 45 ps after its leaves in the strip. The flow now
puts SLVT BUFx2 stages ahead of each group's driver, round by round, until
every group is within 18 ps of the latest register. Three trials on one
placement are shown in the following table.

======================= ============= ============= ======= ==========
Group delay             Registers, SS Registers, FF Cells   Area
======================= ============= ============= ======= ==========
None                    66.5 ps       61.2 ps       0       0
BUFx12f, 13.5 ps step   15.1 ps       33.0 ps       485     127 um2
BUFx4f, 13.5 ps step    14.6 ps       31.9 ps       564     66 um2
BUFx2, 18 ps step       19.9 ps       37.6 ps       367     27 um2
======================= ============= ============= ======= ==========

A BUFx2 step below its own delay overshot the latest group round after
round (332 ps after ten rounds at a 10 ps step).

**Shift hold.** A 20 ps hold margin on every shift path put hold buffers on
4,296 chain links and stopped at the buffer limit (RSZ-0060), so that run was
stopped after its tree. Only the tester's inputs now get 15 ps more than the
flow's 5 ps, as a lower minimum input delay in the shift repair's session.

**Slew.** The top's repair has a 20% slew margin, as the tile's.

**Reset pins in shift** are held at 1 by case analysis, as the tester holds
them, and the crossing entry for the reset bypass in shift is gone.

2. Results
==========

Sign-off took 28 minutes and ended ``SIGNOFF FAIL`` with 28 checks passed.
Its failures were ``slack`` and ``record``.

::

    PASS  ir           2 of 2 items passed, 378 s
    PASS  electrical   13 of 13 items passed, 148 s
    FAIL  slack        31 of 33 items passed, 148 s
            fail hold/shift/FF: -0.011254 ns (at least 0), u_link/u_eb0/words[253]$_DFFE_PP_/QN to
                 u_link/u_align/u_front0/entry[49]$_DFFE_PP_/D; 38 of 11266 endpoints miss
            fail output_hold/shift/FF: -0.009124 ns (at least 0), u_link/u_eb0/words[253]$_DFFE_PP_/QN to scan_out[12]

The misses are the elastic buffer's words of trio 0 into the core side in
shift at FF. In shift the trio tree gets eight BUFx2 shift delays, balanced to
the core tree at SS, and the core tree now has SLVT group delays, so at FF the
trio side launches 11 ps too early for the core side's latest groups. The
flow's shift repair ran on placement estimates. The ECO's shift step, on the
extracted layout, is the repair for this class.

The figures of runs 0043 and 0044 are compared in the following table.

================================= ================ ================
Figure                            Run 0043         Run 0044
================================= ================ ================
IR drop, top                      43.77%           1.64%
IR drop, both levels              44.70%           2.57%
Skew across both levels, SS       80.9 ps          41.9 ps
Skew across both levels, FF       74.1 ps          52.6 ps
core_clk insertion, SS            324.4 ps         324.0 ps
Setup, func, SS                   +149.9 ps        +118.8 ps
Hold, func, FF                    +0.2 ps          +2.5 ps
Hold, shift, SS and FF            -6.3, -3.6 ps    +16.3, -11.3 ps
Slew pins over the limit          6                0
Hold buffers, both levels         3.02%            3.27%
SLVT cells, both levels           3.09%            3.56%
Flat utilization                  54.5%            54.6%
Detailed routing                  34.4 min         18.4 min
================================= ================ ================

3. Flat timing
==============

Flat timing now counts the top's port budgets from the reference pins that
the top's own sign-off takes, from a session of the top alone. On this run's
layouts it fails, as sign-off does::

    flat: hold shift FF worst -11.3 ps over 30496 endpoints
    FAIL  flat_timing: worst flat setup and hold slack in ps above, none may be negative

Run 0043's database, on which the earlier flat timing had passed, was lost
with its machine, so the failing case shown is this run's.

4. What followed
================

The flat utilization of 54.6% sits on the edge of the outline's window of
53% +/- 1.6 points, because the top's routed cells are 1.135 times its scan
netlist's area and the outline allowed 1.04. The outline now allows 1.14, and
the die grows from 321.3 x 128.52 um to 324.0 x 129.6 um (run 0045).
