.. ----------------------------------------------------------------------------
.. 0045-top-final.rst  Top on the routed-size outline, with its ECO
.. ----------------------------------------------------------------------------

=============================================
0045 Top on the routed-size outline and ECO
=============================================

The top was rebuilt from synthesis to GDS on the tile of run 0044 (``make
top-final``, 8 threads, commit 47f20a4), with its outline sized for the
routed cells. Its base layout was judged whole with a scratch configuration
(``signoff run --out build/signoff_0045b/csirx``) and measured across both
levels (``make measure``). The ECO then ran on the routed base database
(``flow/top/eco.tcl``, 8 threads), and its layout was judged whole by
``signoff run signoff/csirx.toml --record``, which ended ``SIGNOFF PASS``.

.. image:: 0045-top-final.png

1. Outline
==========

The die is 324.0 x 129.6 um (41,990 um2, aspect 2.50), from 321.3 x 128.52
um, with the top's routed cells taken as 1.14 times its scan netlist's. The
flat utilization of the routed layouts is 53.7%, inside the window of 53%
+/- 1.6 points, where run 0044 read 54.6%.

2. Base layout
==============

Sign-off ended ``SIGNOFF FAIL`` with 28 checks passed and ``slack`` and
``record`` failed::

    fail hold/func/FF: -0.001742 ns (at least 0), u_demux/gen_slice[3].u_slice/skid_valid$_SDFF_PN0_/QN to
         u_demux/gen_slice[2].u_slice/cw_data[59]$_DFFE_PP_/SI; 3 of 7516 endpoints miss
    fail hold/shift/FF: -0.007039 ns (at least 0), u_link/u_eb0/wr_ptr[3]$_SDFFE_PN0P_/QN to
         u_link/u_eb0/g_wr_gray_sync[3].u_sync/stage1$_DFF_P_/D; 28 of 11264 endpoints miss
    fail output_hold/shift/FF: -0.005157 ns (at least 0), u_link/u_eb0/words[72]$_DFFE_PP_/QN to scan_out[12]

The measurements across both levels are shown in the following table.

=============================== ============== ==========================
Figure                          Run 0045 base  Limit
=============================== ============== ==========================
core_clk insertion, SS          322.2 ps       350 ps
Skew across both levels, SS     41.8 ps        80 ps
Skew across both levels, FF     44.0 ps        80 ps
Largest routed offset           88.3 ps        120 ps
IR drop, top and tile           1.62%, 0.93%   2%, 1%, 3% summed (2.55%)
Hold buffers, both levels       3.20%          8%
SLVT cells, both levels         3.55%          28%
Flat utilization                53.7%          53% +/- 1.6
Setup, func, SS                 +120.6 ps      0
Hold, func, FF                  -1.7 ps        0
Hold, shift, FF                 -7.0 ps        0 (flat: -10.4 ps)
=============================== ============== ==========================

Flat timing reads 3.4 ps more in shift at FF than sign-off at the top, since
it times the tiles' own flops and trees in place of their views.

3. ECO
======

The ECO's func step found the same three func endpoints at -1.74 ps on its
own extraction, added 11 hold buffers and routed 62 nets again. Its first
two attempts stopped in the router's second pass on a pin without an access
point (DRT-1231 on ``u_link/u_eb1/words[20]$_DFFE_PP_/SE``), a pin of an
untouched cell, and so did run 0044's ECO. The step now routes that cell's
nets again and restarts the router, which then finished.

The shift step found 106 endpoints under its 5 ps margin and added 37 hold
buffers. Its first two attempts broke the connectivity of many nets in the
router's first pass (``checkConnectivity break``, from ``net110`` to
``scan_out[8]``) and the process crashed. That session had extracted the
func step's database before its repair, and extraction drops the router's
patches, so the nets that it then routed again met broken neighbours. The
func step now writes its extraction after its database, and the shift step
reads it. The third attempt routed the 1,098 nets of the 181 changed cells
and their neighbours in 13 minutes. The flow's final step then stopped on a
missing ``5_route.sdc`` in the ECO's folder, which the shift step now writes
too.

4. Sign-off of the ECO layout
=============================

The top's whole sign-off on the ECO layout ended ``SIGNOFF PASS`` with 29
checks, the figures recorded in ``runs/signoff.csv``::

    PASS  slack        33 of 33 items passed, 67 s
    PASS  ir           2 of 2 items passed, 298 s
    SIGNOFF PASS csirx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's whole sign-off on the same tree ended ``SIGNOFF PASS`` with 28
checks. The figures before and after the ECO are shown in the following
table, with those of ``make measure`` on the final layouts.

=============================== ============== ============== ==============
Figure                          Base           ECO            Limit
=============================== ============== ============== ==============
Setup, func, SS                 +120.6 ps      +123.4 ps      0
Hold, func, SS and FF           +5.2, -1.7 ps  +8.9, +2.3 ps  0
Hold, shift, SS and FF          +5.2, -7.0 ps  +8.9, +3.9 ps  0
Flat hold, shift, FF            -10.4 ps       +2.8 ps        0
Placed cells at the top         21,526         21,718
Hold buffers, both levels       3.20%          3.34%          8%
Skew across both levels, SS, FF 41.8, 44.0 ps  41.8, 44.4 ps  80 ps
core_clk insertion, SS          322.2 ps       322.3 ps       350 ps
IR drop, summed                 2.55%          2.55%          3%
Flat utilization                53.7%          53.7%          53% +/- 1.6
=============================== ============== ============== ==============

``make scan-flush`` passes through all 16 chains of the routed netlists, the
tile's final one and the top's after the ECO.

5. Hand-off
===========

``make handoff`` wrote both levels' views from the signed-off layouts and
read each back, with 58 lines passed and none failed
(``build/handoff/readback.txt``)::

    PASS  gds csirx: bounding box (0.0000 0.0000) to (324.0000 129.6000) um, LEF SIZE 324.0000 BY 129.6000
    PASS  gds csirx: 360 of 360 LEF pins on their layers (360 by shape, 360 by label)
    PASS  slack csirx func SS setup: 123.4 ps, sign-off 123.4 ps
    PASS  slack csirx shift FF hold: 3.9 ps, sign-off 3.9 ps
    PASS  liberty csirx_ss.lib: 358 of 358 ports with their directions

6. Not done
===========

The ECO ran from ``flow/top/eco.tcl`` by hand after its fixes above, in the
order that ``make top-eco`` runs it, and not from one ``make signoff`` on a
clean checkout, which takes about three hours here. The func step's result
that the shift step read was written before the func step kept its own
extraction, so the shift step read the extraction that the second shift
attempt wrote from that database.
