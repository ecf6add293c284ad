.. ----------------------------------------------------------------------------
.. 0043-top-signoff.rst  Top on the frozen RTL, new clock root, sign-off
.. ----------------------------------------------------------------------------

==================================================
0043 Top on the frozen RTL with its new clock root
==================================================

The top was rebuilt from synthesis of the frozen RTL to GDS on the views of
run 0013's tile (``make top-final top-report-final``, 8 threads, flow of
commit dda773c), judged by a whole ``signoff run signoff/csirx.toml``, and
measured across both levels by ``make measure`` on the two levels' sign-off
layouts and parasitics. This run is the top's current database and GDS.

.. image:: 0043-top-signoff.png

1. Changes from run 0041
========================

The test clock muxes stay FIRM at their clock pins, since the tree builder
had moved the core mux 114 um east. Every clock buffer, clock gate and mux
cell is SLVT. A root buffer beside the mux drives one chain of trunk buffers
a tile, with balance stages on the nearer chains, and the top's registers sit
behind root delay buffers up to the tiles' latest flop. One register that
the builder had clustered 243 um from its leaf moves to the nearest leaf of
its tree. The core pins stand 60% across the first tile, and the placement
density is 0.45. ``EB_DEPTH`` is 8 in this netlist, as frozen.

2. Results
==========

The figures of runs 0041 and 0043 are shown in the following table. Those
of run 0041 are estimates at global routing, and those of run 0043 come from
sign-off and from the project's measurement scripts on the extracted layouts.

=================================== ==================== ====================
Figure                              Run 0041             Run 0043
=================================== ==================== ====================
core_clk insertion, latest sink SS  485.6 ps             324.4 ps
Skew across both levels, SS and FF  113.1, 105.8 ps      80.9, 74.1 ps
Tile clock pins at SS               174.7 to 287.8 ps    139.1 to 156.5 ps
Trio trees at SS                    about 200 ps         128 to 138 ps
Setup, func, SS                     +9.8 ps              +149.9 ps
Hold, func, FF                      +5.0 ps              +0.2 ps
Hold, shift, SS and FF              not judged           -6.3, -3.6 ps
Hold buffers, both levels           4.99% (top)          3.02%
SLVT cells, both levels             not measured         3.09%
Flat utilization                    52.7% placed         54.5%
Placed instances at the top         20,177               20,850
Detailed routing                    75.7 min (run 0042)  34.4 min, 5,507 to 0
=================================== ==================== ====================

Sign-off took 27 minutes and ended ``SIGNOFF FAIL`` with 25 checks passed,
``levels`` among them on the tile's PASS of run 0013. LVS, routing, DRC (no
marker beyond 56,073 stock ones), equivalence, crossings, gate-level
simulation, mutants and coverage pass. The failures are listed below.

- ``ir``: 43.77% on VDD along the first cell row of the north strip, whose
  rails reach the grid only at the west region.
- ``slack``: hold in shift from ``scan_in[13]`` and ``scan_in[10]``, -6.3 ps
  at SS and -3.6 ps at FF.
- ``electrical``: 6 pins over the slew limit, worst 0.404 ns.
- ``structure``: the reserved APB bits, since allowed in the configuration
  with the register map's reason.
- ``record``: no recorded row for the top.

Flat timing across both levels (``scripts/flat_timing.tcl``) finds no
negative slack in either mode at SS or FF, worst hold +0.2 ps at FF. It does
not see the shift hold misses, because its scan inputs carry the flow's
budgets and not sign-off's port budgets. The scan flush passes through all
16 chains of the placed netlists.

3. ECO
======

``make top-eco`` repaired 19 slew misses and 58 hold endpoints in func on
the routed database and routed the 160 touched nets again, from 281 router
violations to none in 33 minutes, and then stopped at ``check_placement``
on 4 overlapping cells (DPL-0033). Its shift step did not run, so the slew
and shift hold misses stay open, and sign-off reads the base database.

4. Not done
===========

The strip row's drop needs a floorplan change and a rebuild of the top. The
skew misses its limit by 0.9 ps at SS, and one root buffer fewer would trade
it against the register spread of 73.6 ps.
