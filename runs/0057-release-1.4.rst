.. ----------------------------------------------------------------------------
.. 0057-release-1.4.rst  Group alignment and the top of release 1.4
.. ----------------------------------------------------------------------------

====================================================
Run 0057: group alignment and the top of release 1.4
====================================================

1. Fault and fix
================

Release 1.3 kept a packet start held on one trio until its buffer was
full, 1,024 core cycles had passed or a header mismatch made the trios
pass their next start. Five recovery runs, written from the specification
by reading the ports only, fail on its RTL at ``EB_DEPTH`` 8 and 24 (design
review VF-16 to VF-20):

.. code-block:: text

   align_enable_lines   event 45: expected P 10 0930227, got P 10 04340e8
   align_core_stream    event 47: expected P 10 010801d, got P 10 0124024
   align_trio_stream    event 16: expected P 10 0ff83d9, got P 10 3024be4
   align_mismatch_step  event 22: expected P 10 3fe4fd4, got P 10 0018fe1
   align_short_trio     event 44: expected P 00 230089b, got P 00 22c089b

An enable, a core reset or a trio reset that met one trio's first word of a
line left the other trios holding that line's start, which was then paired
with the next line on the first trio, and a genuine header mismatch soon
after an enable made trios that were in step pass their next start.

Commit 6b017c6 matches starts in groups instead (specification section
2.6). A group opens at the first start that a trio shows, each trio must
show its own within 2 x ``EB_DEPTH`` - 1 core cycles, and a trio that
shows a word behind a lost start, has its held start flushed or full
behind it, or has nothing left once the window ends loses its place, so
the group fails and its starts are discarded as they come. A start shown
while the receiver is disabled fails its group too. A trio that has shown
its start holds later ones until the group closes. The 1,024-cycle hold,
the idle counter and the mismatch rule that passed the next start are
removed. ``csirx_align`` maps to 836 cells (111.4 um2).

The runs ``overflow_rate`` and ``overflow_burst`` filled the buffers with
one-word packets held for up to 1,024 cycles, which the window no longer
allows. Their stimulus was rebuilt (verification plan section 5.3), and
both now pass at depths 8 and 24.

2. What still fails
===================

``align_core_stream`` fails on the new RTL at depth 8 (at 15.4 us of its
16 us) and at depth 24 (at 13.4 us, with 13 header mismatches counted in
the failing trial), and a run stops at its first failure. A trace of the
align's group events at depth 8 shows the case. After the core reset, trio 1's first word lies
inside line *L* - 1, trios 0 and 2 show no word of that line, and their
first words are the starts of line *L*. The group that trio 1's word opens
takes both starts, trio 1 then holds its own start of *L* for the window
while line *L* fills its buffer, and the first header word of line *L* + 1
is lost on trio 1, so that line, which starts more than 17.4 ns after the
rise, is aborted. At depth 24 the window of 47 cycles spans several short
lines, and a trace of an earlier draw of the run showed the lines that
follow paired one line apart, each a header mismatch. Specification section 2.6 now gives this as the exception of
the rule: a packet lost whole on one trio in a reset while a word of it
reaches another, after which packets can be lost or mixed until every trio
has been idle for more than 2 x ``EB_DEPTH`` core cycles. The run stays as
written, outside sign-off's extra runs so that the coverage and mutant
checks still run, and ``signoff/pending`` lists it.

3. Build
========

The stage script compared each stage's inputs by content in the build of
run 0056, reused the tile of run 0055 and rebuilt the top from synthesis
at 6b017c6, at 8 threads. The die stays 306.45 x 122.58 um with the tile
of 63.936 x 101.25 um (flat utilization 52.9% at the floorplan).

The stages and their times are shown in the following table.

=============================== ============= ==========================================
Stage                           Time          Result
=============================== ============= ==========================================
Top synthesis to placement      6 min         13,407 placed cells, 2,219.7 um2
Clock tree and global route     12 min        setup +104.5 ps, hold +4.8 ps at FF,
                                              overflow 0
Detailed route and final        43 min        0 router markers
Repair ECO, func                77 min        2 hold buffers, 7 cells changed,
                                              DRT-1231 twice, 904 markers left
Repair ECO, shift               38 min        74 hold buffers, 86 cells changed,
                                              0 markers
Tile sign-off (beside the ECO)  32 min        ``SIGNOFF PASS``, 27 checks
Top sign-off                    43 min        ``SIGNOFF FAIL`` on slack, 28 checks
=============================== ============= ==========================================

The func step's router ran all its iterations with 904 markers, as run
0056's did with 391, which a read-back of that base alone also showed. The
markers of this run were not traced to the base. Sign-off's rule check of
the final database reads 0 violations.

4. Sign-off and scripts
=======================

The tile's sign-off repeated run 0056's figures, since its layout is the
same. The top's sign-off ended as follows:

.. code-block:: text

   FAIL  slack        31 of 33 items passed, 641 s
           fail hold/shift/SS: -0.002104 ns (at least 0), ppi1_data[4] to u_link/u_eb1/words[4]$_DFFE_PP_/D; 10 of 10225 endpoints miss, by 0.008703 ns in all
           fail hold/shift/FF: -0.006738 ns (at least 0), scan_in[11] to u_output1/px_data[25]$_DFFE_PP_/SI; 2 of 10225 endpoints miss, by 0.01011 ns in all
   PASS  mutants      2 of 2 items passed, 2552 s
   PASS  drc          3 of 3 items passed, 2552 s
   SIGNOFF FAIL csirx (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Both misses are input ports in shift, whose external delay counts from the
mean ``scan_clk`` arrival. For ``scan_in[11]`` at FF sign-off takes
``u_link/u_eb2/words[101]`` as the reference, 236.5 ps into the tree, while
the capturing flop's clock arrives at 296.6 ps. A session of the flow on
the ECO's final database and extraction reads the same path at +14.0 ps,
because its external delay counts from a mean arrival of 257.2 ps, while
sign-off counts from 236.5 ps, its mean over the top's own registers. Why
the flow's session takes the later mean was not traced. The ECO's
shift step therefore ended at +5.0 ps and left both misses.
``signoff/pending`` lists them as ``csirx:slack``. The ECO's sessions must
take sign-off's reference pins, as flat timing does through
``scripts/port_reference.tcl``, and the ECO must then run again.

The scan flush passed on all 16 chains (the top's ``core_clk`` chains now
hold 498 flops each), the four-state check passed, and the header-check
proof on the routed top passed on 115 registers and nets. ``make measure``
passed every target but flat timing, which reads the same two misses (-2.0
ps at SS and -6.7 ps at FF in shift) and +1.4 ps of hold at FF in func.
``make handoff`` wrote the views of both levels and passed all 58 read-back
lines.

.. image:: 0057-top-units.png

5. Results
==========

The figures against release 1.3 are shown in the following table, from
sign-off, ``make measure`` and ``make area-report``.

================================= ===================== =====================
Figure                            1.3 (run 0056)        1.4 (run 0057)
================================= ===================== =====================
Top setup at SS, func and shift   +210.0, +5,054.1 ps   +93.5, +4,982.4 ps
Top hold at FF, func and shift    +4.1, +3.8 ps         +4.5, -6.7 ps
Top hold at SS, shift             +6.4 ps (flat)        -2.1 ps
Flat setup at SS, func            +56.5 ps              +56.5 ps
Flat hold at FF, func and shift   +4.1, +3.8 ps         +1.4, -6.7 ps
Tile setup at SS, hold at FF      +50.9, +4.6 ps        +50.9, +4.6 ps
Placed cells (area report)        39,496                39,435
Cells in the final layouts        47,945                47,729
Flat utilization                  53.3%                 53.2%
Insertion at SS, latest sink      322.0 ps              336.9 ps
Skew at SS and FF                 36.4, 53.6 ps         53.4, 56.9 ps
Largest routed SRAM offset        91.4 ps               91.4 ps
Hold buffers                      5.98%                 5.76%
SLVT cells                        5.24%                 5.47%
IR drop, top and tile             1.55%, 0.69%          1.55%, 0.69%
Power at TT, whole block          86.9 mW               86.8 mW
================================= ===================== =====================

The top's worst func setup path now runs from an elastic buffer's read slot
through the group logic to the read-ahead's clock gate, +93.5 ps at SS.

6. Not run or open
==================

* The top misses hold in shift on two input ports, as above.
* ``align_core_stream`` fails in the exception of specification section 2.6.
* No uninterrupted ``make signoff`` from an empty build folder has run on
  1.4, and no ``--release`` run was made, since the top fails sign-off.
* The repair ECO's routing was not shortened, and the func step's 904
  markers were not traced.
* The DRC deck ran on 81 of the top's 403 windows.
