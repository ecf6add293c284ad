.. ----------------------------------------------------------------------------
.. 0053-verification.rst  Rebuild of 1.1, new runs and proofs, align fault
.. ----------------------------------------------------------------------------

=======================================================
Run 0053: rebuild of release 1.1, new runs and proofs
=======================================================

1. Rebuild of release 1.1
=========================

One ``make signoff`` ran on a fresh clone of commit 2899cd8 (release 1.1)
with an empty build folder, 8 flow threads and 4 sign-off jobs. It took
2 h 28 min beside other work and ended with exit 0. Both levels ended
``SIGNOFF PASS`` (tile 27 checks, top 29 checks, the lock not applicable in
a clone outside the project's folder), and the scan flush, the four-state
check, every ``make measure`` check and the hand-off read-back passed. Every
figure equals run 0052's, as the following table shows, so 1.1 rebuilds
from its commit.

============================== ================= =================
Figure                         Run 0052          Run 0053
============================== ================= =================
Tile setup at SS, hold at FF   +41.4, +4.7 ps    +41.4, +4.7 ps
Top setup at SS, hold at FF    +223.7, +3.1 ps   +223.7, +3.1 ps
Tile and top cells             7,358, 16,431     7,358, 16,431
Insertion, skew SS and FF      324.2, 49.4, 56.0 324.2, 49.4, 56.0
IR drop summed                 2.35%             2.35%
============================== ================= =================

Release 1.0's commit a19dc11 still builds with the installed tools: its
``make flow-ci`` placed both levels and passed both floorplan checks in
630 s on 4 threads. Its full sign-off was not run again, because the die
area that the present limits allow excludes 1.0's outline.

The top's RTL check proved every compare point of 1.1:

.. code-block:: text

   registers | 3255 of 3255 registers' next states proved equal to the RTL
   outputs   | 167 of 167 outputs proved equal to the RTL
   macros    | 348 of 348 macro inputs proved equal to the RTL

Its ``points.txt`` is empty. The 13 unproved points that the 1.1 documents
listed came from release 1.0's check and were not read from 1.1's own
report (design review VF-7).

The repair ECO's shift step met a pin without an access point
(``DRT-1231`` on ``u_output0/px_data[6]``) and routed that cell's nets
again, as its script provides. The detailed router then ended with 453
markers, 64% of them on clock nets, which it could not clear:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 453.
   violation type: Metal Spacing
           srcs: net:u_link/u_align/head0\[13\] net:clknet_0_u_link\/u_align\/u_front1\/_215_

Sign-off's routing check of the final database reads ``rules | 0
violations``, with nets of a non-default rule held to the LEF's spacing,
and its DRC deck passed on its sampled windows. The markers are therefore
the non-default spacing of the clock nets and spacing the deck did not
sample. They are listed as an open item of the layout, not cleared.

2. New runs and proofs
======================

Six runs were added as an extra bench of both levels and two formal checks
to ``make test``. They are described in the verification plan (sections 1.1
and 4). Every run was shown failing on a copy of the RTL with the fault that
it targets, and every proof failing on a bad input, as the following table
shows.

================== ======================================================= ==================================
Run or check       Bad input                                               Failing line
================== ======================================================= ==================================
``word0_read``     Word-0 term of ``read_blocked`` removed                 ``event 39: expected P 10
                                                                           03440fb, got P 10 0d5829d``
``overflow_rate``  Bit 4 of the overflow sum forced to 0                   ``CNT_OVERFLOW reads 6, expected
                                                                           22``
``demux_skid``     ``DATA_SKID`` at 0 for tile 0                           ``expected P 10 02ec000, got P
                                                                           11 0000000``
``scan_capture``   ``u_tw1_clock_mux`` passing ``tw1_clk``; core and trio  ``stream 0 produced 1025 of 1026
                   0 reset synchronizers ignoring ``test_mode``            expected events``, and the like
``back_to_back``   ``free_for_event`` of ``csirx_slice_control.sv``:169    ``expected P 10 0058015, got P
                   and :216 forced to 1                                    01 00b802d``
formal chunk       One port rule dropped, or the mutant that the bench     A counterexample at step 6 in
buffer             catches                                                 each of three tasks
formal header      One XOR of header check 0's CRC made an XNOR            ``DONE (FAIL, rc=2)``
check
================== ======================================================= ==================================

3. Fault of the RTL
===================

Run ``overflow_burst`` fills the buffers and read-aheads of trios 0 and 1
with flagged one-word packets and then disables the receiver, which
discards both together, two flagged words a cycle for ten cycles. On the
frozen RTL of 1.1 it fails:

.. code-block:: text

   BENCH FAIL overflow_burst: overflows discarded two a cycle: CNT_OVERFLOW reads 18, expected 22 to 22

The align keeps the overflows that it has read and not yet reported in a
3-bit count that saturates at 7 (``csirx_align.sv``:343). Two a cycle in,
one a cycle out, the count reaches 7 after seven cycles and loses one
overflow in each of the last four. Specification section 6 counts every
event exactly once, so this is a fault of the RTL and not of the bench or
the model. The patch ``eco/align_overflow.patch`` widens the count to 5
bits, which holds the 30 flagged words that the three buffers and their
read-aheads can carry. On the patched RTL the run passes, with the count
peaking at 11.

4. Figures
==========

The mutant and coverage figures before and after, on the tree of commit
0e21396, are given in the verification plan (sections 5.3 and 6). The
tile's draw over all modules rose from 28 to 29 of 30 and the top's control
draw from 19 to 20 of 20, and the three survivors of the tile are proved
equivalent by the project's own check. Top branch coverage rose from 96.8%
to 98.4% and tile branch coverage from 98.3% to 99.1%.

5. Not done
===========

The scan-capture run was not shown failing on the other six copies of a
test clock mux or a reset synchronizer (core, trio 0, trio 2 and ``pclk``
muxes, trio 1, trio 2 and ``pclk`` synchronizers). That the top writes the
tile's chunk-write port by its rules rests on a reading of the demux and a
monitor over the twelve runs, not on a proof. The cause of 1.0's 13
unproved points is not confirmed, because 1.0's report is not at hand.
