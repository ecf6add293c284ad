.. ----------------------------------------------------------------------------
.. 0042-top-routed-signoff.rst  First routed top and its whole sign-off
.. ----------------------------------------------------------------------------

==========================================
0042 First routed top and its whole sign-off
==========================================

The global route of run 0041 was taken through detailed routing, fill and
the GDS, and then judged by a whole ``signoff run`` at the top. The flow was
that of commit f2460c7, and the top's netlist was its synthesis from before
the RTL freeze, with ``EB_DEPTH`` still at 12, so this run judges the flow and
the layout and not the frozen RTL. The tile was that of run 0012. The sign-off
configuration was a copy of ``signoff/csirx.toml`` that named run 0012's tile
views, GDS and report, because the tile had been rebuilt by then (run 0013).
The run took 8 threads for routing and 4 for sign-off.

1. Routing
==========

Detailed routing went from 6,948 violations after its first pass to 830, 432
and on to none, in 75.7 minutes on 8 threads. The wire is 129,883 um, mostly
on M2 to M4, with 230,116 vias. The router's checker and the trace of opens
and shorts found nothing, and LVS passes.

2. Sign-off
===========

The run took 43 minutes, most of it in DRC. It ended ``SIGNOFF FAIL`` with 17
checks passed. The results are shown in the following table.

=========================== ========== =================================================
Check                       Result     Cause
=========================== ========== =================================================
lock, design, size,         pass
placement, grid, routing,
lvs, corners, coverage,
bench, exceptions, clocks,
constrained, sdc, mutants,
drc, goals
rtl, structure, crossings,  error      The netlist holds an instance and a net of one name
equiv, power, ir                       (``shift_delay_pclk_0``), which Yosys refuses
parasitics                  fail       39 nets without parasitics, the same nets
macros                      fail       The tile's LEF had changed since the top was placed
electrical                  fail       52 pins over the 0.32 ns slew limit at SS, on the
                                       ``scan_en`` tree and a select in the configuration
                                       crossing (worst 0.413 ns)
slack                       fail       Hold in shift from ``scan_in[13]`` and
                                       ``scan_in[8]``, -9.6 ps at SS and -3.7 ps at FF
gatesim                     fail       The pre-freeze netlist counts line packets as the
                                       RTL did before commit 57ed0e3
levels                      open       Run 0012's tile report is not PASS
record                      error      No recorded row for this configuration
=========================== ========== =================================================

Setup passes with +102.3 ps at SS in func and +334.5 ps in shift, and hold in
func with +0.6 ps at FF. DRC found no violation beyond the 57,605 markers of
the 19 rules that stock blocks break too, on 86 of the die's 429 windows.

3. Fixes that followed
======================

The flow's own clock buffers now name their output nets apart from
themselves (commit 2f8bbe5). The LEF and the netlist come from the frozen
RTL and the tile of run 0013 in run 0043, which also repairs slew and hold by
a scripted ECO on the routed database.
