.. ----------------------------------------------------------------------------
.. 0054-eco-1.2.rst  Align overflow fix as an ECO of 1.1's routed top
.. ----------------------------------------------------------------------------

==================================================
Run 0054: align overflow fix as an ECO of 1.1
==================================================

1. Fix
======

Run ``overflow_burst`` fails on 1.1's RTL (run 0053), because the align's
count of waiting overflows saturates at 7. The patch
``eco/align_overflow.patch`` widens that count to 5 bits in a copy of the
frozen RTL, and the ECO carries it into 1.1's routed top. The tile does not
change.

2. Netlist change
=================

The ECO's first step reads the routed base of the frozen RTL. It takes the
cells whose every load lies in the next-state logic of the count's three
flops and of ``ev_overflow``, bounded by registers, ports and the named nets
``pop``, ``head_valid`` and ``head*[33]`` that the RTL's count reads. These
are 23 cells, of which ``_0881_`` to ``_0903_`` and ``_1056_`` to ``_1064_``
of the align are the adder and saturation. The fixed logic is mapped alone
by Yosys and ABC with the LVT cells of synthesis, to 40 cells, and two scan
flops hold the new bits 3 and 4 on the clock and scan enable of bit 2. The
step's report reads:

.. code-block:: text

   [INFO FLW-0442] ECO function: 23 cells removed, 42 added, 104 nets routed again.
   chain          u_link/u_align/overflow_pending[2]$_SDFF_PN0_ -> u_link/u_align/overflow_pending[3]$_SDFF_PN0_
                  -> u_link/u_align/overflow_pending[4]$_SDFF_PN0_ -> u_link/u_eb2/rd_flush$_SDFFE_PN0P_

The two flops join chain 8 behind bit 2, so the later flops of the chain
keep their polarity, and the step writes the chain report again with 495
flops on that chain. Every other cell is locked while the new ones are
legalized, and only the nets of the new cells and of their neighbours within
1 um are routed again.

3. First trial
==============

The first trial ran the step on a copy of run 0053's routed base. Sign-off's
checks of the netlist ran on the step's database against the fixed RTL and
its resynthesis:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   figures: cells_added 42, cells_removed 23, cells_resized 0, cells_moved 0

The repair steps that followed showed two faults of the step. The new flops
had been given names without the database's escapes, so the extraction's
names did not match them and the timer read no parasitics for their pins,
and the func repair then inserted 23 hold buffers on paths beside the fix:

.. code-block:: text

   [WARNING STA-1648] .../6_final.spef line 173149, instance u_link/u_align/overflow_pending\[3\]$_SDFF_PN0_:SE not found.

The shift repair then stopped in global routing:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion.

The new names now carry the escapes and the new nets no brackets, and the
incremental global routes of the fix and of the repairs may end with a
little overflow, which detailed routing resolves (commit 94e34a8). The
routed header-check proof now reads the fixed RTL, whose new registers the
frozen RTL lacks.

The detailed router of the step met the same pin without an access point
as 1.1's repair (``u_output0/px_data[6]``), routed that cell's nets again,
and ended with 421 markers against 453 in 1.1's repair step (run 0053).

4. Run of record
================

One ``make signoff SIGNOFF_FLAGS=--record`` started on a fresh clone of
commit 0e21396 with an empty build folder, 8 flow threads and 4 sign-off
jobs. The clone was moved to commit 70b040d before its ECO stage, since the
commits between them change only the ECO's scripts, the routed header-check
proof and the top's sign-off configuration, none of which the base stages
read. The base stages of both levels and the tile's views were built from
nothing. The ECO's first step was then stopped by hand, by a command meant
for the trial's processes, and the target ended. The remaining steps of
``make signoff`` were run by hand on the same build folder in the target's
order: ``make top-eco`` from the routed base, ``make top-eco-synth``, the
sign-off of each level with ``--record``, the scan flush, the four-state
check, the routed header-check proof, ``make measure`` and ``make handoff``.
The tile's sign-off ran while the top's ECO was still running, since the
tile's build was complete.

The base stages gave the figures of run 0053 again, and the tile's sign-off
ended ``SIGNOFF PASS`` with 26 checks. The top's ECO ran its first step
with the same netlist change as the trial, the func repair changed nothing,
and the shift repair added 183 cells at 72 hold repairs (1.1: 180 at 67).
Each detailed routing met a pin without an access point once and routed
that cell's nets again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_output0/px_data\[6\]$_DFFE_PP_/D does not have access point
   [ERROR DRT-1231] Pin u_demux/gen_slice\[1\].u_slice/skid_valid$_SDFF_PN0_/SE does not have access point
   [INFO DRT-0199]   Number of violations = 421.
   [INFO DRT-0199]   Number of violations = 599.

The top's sign-off then ended ``SIGNOFF PASS`` with 29 checks, the lock not
applicable in the clone:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        6 of 6 items passed
   figures: cells_added 225, cells_removed 23, cells_resized 0, cells_moved 0, nets_rerouted 1351

The router's markers are not found by sign-off's rule check of the final
database, which holds nets of a non-default rule to the LEF's spacing
(``rules | 0 violations``). The hand-off views were written and all 58 read-back lines passed. The ``--release`` runs on the same build, from the project's folder with the lock, ended ``SIGNOFF PASS`` at both levels (tile 28 checks, top 31 checks, with lock, levels, goals and record passing). The scan flush passed on all 16 chains with 495
flops on chain 8, the four-state check passed on the fixed RTL, and the
routed header-check proof passed on 117 registers and nets. It first
stopped because two targets that ran side by side both copied the fixed
RTL, and it passed when run again alone.

5. Figures
==========

The figures that the ECO moves are shown in the following table. The
tile's are those of run 0053.

======================================== ================= =================
Figure                                   1.1, run 0052     1.2, run 0054
======================================== ================= =================
Top setup at SS, func and shift          +223.7, +5,078.4  +168.2, +5,077.2
Top hold at FF, func and shift           +3.1, +3.1        +3.1, +2.9
Flat setup, func; flat hold at FF, shift +46.7; +3.1       +46.7; +2.9
Top cells, area                          16,431, 2,513.4   16,453, 2,516.0
Insertion at SS, skew at SS and FF       324.2, 49.4, 56.0 324.3, 49.6, 56.1
Hold buffers, SLVT                       5.98%, 5.00%      5.98%, 5.00%
IR drop summed, flat utilization         2.35%, 53.2%      2.35%, 53.2%
Loops, header setup and hold at SS       +335.2, +35.9     +335.2, +35.9
======================================== ================= =================

The top's worst setup path now runs from the gearbox to bit 2 of the
count, through the fix's logic, which is mapped without timing repair:

.. code-block:: text

   slack max setup 0.168218 u_link/u_align/overflow_pending[2]$_SDFF_PN0_/D u_link/u_gearbox/whole_left[0]$_SDFFE_PP0P_/QN

6. Not done
===========

The run of record is not one unbroken ``make signoff``, because of the stop
at the ECO's first step. The steps that followed are those of the target,
in its order, on the same build, and the tile's sign-off ran ahead of the
top's ECO. The count's new logic was mapped for area alone, which leaves
55.5 ps less setup slack at the top than 1.1, still positive.
