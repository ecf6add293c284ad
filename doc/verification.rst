.. ----------------------------------------------------------------------------
.. verification.rst  Testbench, checks and results of Settat-CSIRX
.. ----------------------------------------------------------------------------

==================================
Settat-CSIRX verification
==================================

1. Testbench
============

The top-level testbench ``csirx_tb`` drives ``csirx`` at its ports only. Three
word players, one for each trio, play PPI words on their own word clocks, and
four stream checkers compare every event on ``px0`` to ``px3`` with an expected
list, in order and bit for bit. An APB master runs every register access and
checks each response, and a watchdog ends any run that stops making progress.
Most runs read a case from ``tests/cases``, which ``model/gen_cases.py``
writes from the reference model with fixed seeds. The case gives the trio
words, the register accesses between phases, the expected streams and the
final counter values. The other runs build their packets in the bench itself
and compute the expected pixels from the rules of the specification. The
same bench serves both levels. For the slice tile it runs unchanged, and the
sign-off judges the mutants of ``u_slice0`` through the top's ports.

The runs are listed in the following table, with the review cases of the
design review that each one covers.

================= =============================================== ============================================== ===============
Run               Sends                                           Checks                                         Review cases
================= =============================================== ============================================== ===============
``workload``      Compressed lines of width 5 at most, two        Every pixel, counters, irq, and the figure     DR-1
                  frames of six lines, line starts 520 word       ``pixels_per_cycle`` of at least 8.0
                  cycles apart, trio skew 0 to 3
``linerate``      Back-to-back compressed lines of width 6 and 7  No pixel lost at full link rate                DR-1, R2-3
                  and RAW10, RAW12 and RAW14 lines, RAW behind
                  compressed and compressed behind RAW
``predictor``     Every predictor on rows 0 to 5 at depths 10,    Every pixel, including the clip at both rails  DR-2
                  12 and 14, residuals past both rails, widths
                  0 to 15
``errors``        Header, checksum, length, width, cut and        Each error counted once, the next line and     DR-8, R2-2
                  overflow errors, each followed by a good line   frame exact
                  and a good frame
``raw``           RAW lines of several lengths on VC 2, leftover  Unpacking, length errors, the VC and DT
                  bytes, filtered VC and DT, short packets        filters
``frames``        Frame end and start right behind a line, and a  Markers in order with the lines                R2-1, R2-2
                  frame end 50 word cycles after the last line
``backlog``       Width-0 lines of 1,024 pixels a slice, each     Every pixel and counter, with cut lines taken
                  followed by lines cut after one, no and one     from the chunk buffer back to back, and a row
                  block, then one-block slice lines with a line   whose above word is still on its way to the
                  cut after its first chunks and a bare header    line store when its prefetch starts
                  behind it
``reset_core``    Core reset in the middle of a line, and core    Idle outputs in reset, later frames exact,     DR-10
                  reset pulses shorter than one cycle at each     counters within the lines near the reset
                  edge around a line start
``reset_trio``    Each trio reset alone in the middle of a line   The open line cut in every stream, the next    DR-9
                                                                  line whole, 12 cut lines counted
``reset_pclk``    APB reset in the middle of a frame              Register reset values, ``apb_pready`` low in   DR-10
                                                                  reset, the frame completed by the core
``stopped_clock`` Trio 1 clock stopped from power-up, clocks      No word read from a stopped trio, no frame     DR-9, R2-4,
                  stopped on a packet's last word, core reset     end reported twice, the last word of a burst   R2-5
                  with every word clock stopped                   taken at its own edge
``apb``           Register fields, read-only and unmapped         Fields and ``pslverr``, every event and its
                  addresses, every event once, collisions of      counter, the collision rules, and the tile
                  events with accesses, and tile corner cases     cases in section 2
================= =============================================== ============================================== ===============

The other review cases are checks of the physical design, and the design
review names the flow run of each.

1.1 Extra runs
--------------

Sign-off takes at most twelve runs of one bench, so the runs added after
release 1.1 form an extra bench of the same top (``[[extra_bench]]`` in both
sign-off configurations). Sign-off's coverage and mutant checks run them at
both levels, and its bench check and a release run do not. The tile's extra
bench leaves out ``overflow_burst``, because the tile's runs take the top's
frozen RTL. The extra runs are listed in the following table, with the
findings of design review section 4 that each one covers.

================== ============================================== ============================================== =========
Run                Sends                                          Checks                                         Findings
================== ============================================== ============================================== =========
``word0_read``     64 frames of one-block slice lines, with row   Every pixel and counter, and in every stream   VF-2
                   0 cut after its first chunk and row 1 a bare   at least two bare lines cut in the cycle
                   header cut by row 2, at 64 phases of the word  after the line ahead
                   clocks. Trio 2's clock skips one edge while
                   idle, so the trios' edges lie within 0.76 ns
``overflow_rate``  A line on another VC whose trio 2 stands still ``CNT_OVERFLOW`` equal to the count of the     VF-4
                   after its header while trios 0 and 1 send on,  bench's model of written and lost words, 20 at
                   then plays one word every five word cycles for ``EB_DEPTH`` 8 and 52 at 24, and the frame
                   ``EB_DEPTH`` + 1 rounds, so that each round    after the overflows exact
                   writes one flagged word into each full buffer.
                   A start on trio 2 then aborts the line, and
                   trios 0 and 1 discard their flagged words one
                   a cycle each, 17 of them within one event
                   transfer at ``EB_DEPTH`` 8
``back_to_back``   A RAW10 line and a frame start right behind a  Every pair, marker and counter, and ``irq``
                   compressed line, and headers cut after one
                   and two words by the next packet
``demux_skid``     ``core_clk`` at 1.8 ns, below its specified    Every pixel and counter, and no overflow       VF-5
                   rate, and RAW10 lines of 13 and 14 groups,
                   each followed at once by a compressed line
``overflow_burst`` The paced line of ``overflow_rate`` with trios ``CNT_OVERFLOW`` equal to the count of the     VF-1
                   2, 1 and 0 in turn as the pacer, so that each  model, 63 at ``EB_DEPTH`` 8 and 159 at 24,
                   pair of trios discards its flagged words       with the frame's three flagged starts read in
                   together. Then a line in which trio 0 stands   one cycle, and the frame exact
                   still while trios 1 and 2 lose words and runs
                   on until it loses words itself, a disable that
                   discards its words, and a frame whose starts
                   on all three trios carry the flags
``scan_capture``   Test mode on ``scan_clk`` alone: a compressed  Every pair, marker, register and counter,      VF-6
                   row decoded across the switch from the         outputs moving only at ``scan_clk`` edges,
                   functional clocks, RAW frames, APB accesses    each domain in reset at the first edge with
                   and ``irq`` on ``scan_clk``, single capture    its pin low and out of it at the first edge
                   cycles, ``scan_en`` at 1, and each reset pin   after the pin rises
                   pulsed with ``test_mode`` at 1
================== ============================================== ============================================== =========

The ``scan_capture`` run sends only RAW lines on ``scan_clk``. With every
domain on one clock the trios bring 96 bits a cycle against the 64 that the
core takes, so a compressed line would overflow the buffers. Its compressed
row is therefore received on the functional clocks, which stop while the
row is still being decoded.

1.2 Recovery runs
-----------------

A second extra bench holds the runs in the following table. They drive
legal input that the receiver must ride through: resets and enables while
the link is busy, a trio that ends a packet early, a header mismatch with
the trios in step, configuration writes inside a line and long packets
without payload. Sign-off's coverage and
mutant checks run them at both levels, as they do the runs of section 1.1.
``make bench-depth24`` builds the same bench at ``EB_DEPTH`` = 24 and
runs these fifteen runs, ``overflow_rate`` and ``overflow_burst`` with the
twelve runs of section 1. Verilator sets the parameters of its top module
only, so that target builds a copy of ``csirx_tb`` that passes its own
``EB_DEPTH`` to the design and to ``DESIGN_DEPTH``, the depth that the
overflow runs model.

======================= ============================================== ==============================================
Run                     Sends                                          Checks
======================= ============================================== ==============================================
``align_recover``       Trains of RAW10 lines of 1 to 5 groups on VC   The frame at the end of each train exact, each
                        5, each line with a trio skew of 0 to 4        frame after the short line exact, and an
                        words, with ``CTRL.ENABLE`` written part way   overflow counted for the line 36 words short,
                        through six trains and a core reset of 1 to    which overflows at every depth
                        20 cycles in six more. Then a RAW12 line of
                        100 groups that ends 20 or 36 words early on
                        trio 0, a RAW10 line on time behind it, and
                        frames after idle gaps of 5 us
``trio_reset_hold``     A RAW14 line of 85 groups on VC 3 with one     The frame exact and no header mismatch
                        trio's reset pin low from 4 ns before to 2 ns
                        after that trio's first word, for 2 to 20
                        word periods, then after 2 us a frame of one
                        RAW10 line, twice for each trio
``core_reset_start``    Core resets of 1 to 18 cycles with the link    The frame exact, no header mismatch, and the
                        idle, each followed by a RAW10 line on VC 4    line ahead of it counted once at most. That
                        whose first word on each trio comes 4 to 24    line may be lost, since its words come so
                        edges of that trio's clock after the reset     soon after the reset
                        ends, then after 2 us a frame of one RAW12
                        line
``trio_reset_pulse``    RAW10 lines of 1 and 2 groups on VC 6 that     The RAW12 line exact with no overflow, and
                        leave trio 0's pointers 3 to 7 words from      the frame exact. In the last trial, where
                        zero, a ``tw0_rst_n`` pulse of 0.3 to 1.6 ns   trio 0 drops the line's first word, only the
                        between two word-clock edges, a RAW12 line     frame
                        whose first word on trio 0 comes at the third
                        edge after the pin rises (the second in the
                        last trial), and after 2 us a frame of a
                        RAW14 line and a compressed line
``blocks_change``       FS and four compressed rows of six blocks at   Every pixel, with *b* from row *y* - 2 and *y*
                        depth 12 on VC 3, ``FORMAT.BLOCKS`` set to 0   counted from the FS or from the reset
                        with the receiver disabled and three rows of
                        one block with no FS, then a core reset,
                        ``FORMAT`` written to one block at depth 14
                        and five rows with no FS
``crc_empty``           RAW10, RAW12 and RAW14 lines on VC 5 with WC   No payload CRC or length error, every line
                        0 and the checksum 0xFFFF, eight of them       counted, and for each empty line one pad pair
                        right behind RAW lines of 1 to 5 groups        with ``px_ls`` and ``px_le`` in every stream
``format_line``         Frames of one compressed row on VC 6 with      Each row whole in every stream under the old
                        ``FORMAT`` written while the row is decoded.   or the new configuration, and no cut line
                        DEPTH goes from 14 to 10 bits 500 ns into a
                        row of 2,048 pixels a slice whose
                        left-predicted values climb to the top rail,
                        and BLOCKS from 9 to 19 and from 19 to 9 at
                        20 times spread over the row
``apb_reset_ready``     A write or read of IRQ_ENABLE driven at the    ``apb_pready`` 0 at the first edge after the
                        pins, with ``presetn`` falling 0.5 to 3.5 ns   fall and until the reset ends, then the
                        after the setup cycle ends and low for 3 to    transfer completed. A write leaves its value
                        12 ``pclk`` periods, eight times               in IRQ_ENABLE and a read returns the reset
                                                                       value 0
``align_enable_lines``  FS and 24 RAW10 lines of one WC (20 to 70      Every line whose first words come 1 us or more
                        bytes) on VC 5, 150 to 900 ns apart with a     after the event whole, and no payload CRC
                        trio skew of 0 to 4 words. ``CTRL.ENABLE``     error counted from it on. Earlier lines may be
                        reaches the core between one trio's first word lost or cut but never show other pixels
                        of a line and the other two trios', or a core
                        reset of 1 to 20 cycles brings the
                        configuration back there, twice each
``align_core_stream``   Trains of 24 RAW10 lines of 1 to 7 groups on   The lines that specification section 2.6 keeps
                        VC 5, one idle word apart with a trio skew of  whole at the bench's depth, judged from the
                        up to 4 words, and a core reset of 1.2 to 24   times at which the bench drives their first
                        ns after which the configuration comes back    words. Each first word comes at or past the
                        between one line's first words on different    core-reset bound after ``core_rst_n`` rises,
                        trios, twelve times. A train that leaves no    the three lie within the tolerated skew and
                        line to those limits is followed, more than    more than the loss-mark limit after every loss
                        the never-matched limit behind it, by two      mark, and the line ahead is kept whole or its
                        RAW10 lines of 5 groups with no skew           last first word came more than the
                                                                       never-matched limit earlier. Each trio's first
                                                                       word after the reset counts as a loss mark at
                                                                       the latest time it can come. Other lines may
                                                                       be lost or cut but never show other pixels.
                                                                       Each trial prints both counts
``align_trio_stream``   Seven RAW10, RAW12 and RAW14 lines of 1 to 14  The lines ahead of the reset whole, and every
                        groups on VC 3, 70 to 300 ns apart with a trio line whose first word on that trio comes at or
                        skew of up to 4 words. One trio's reset pin is after the third edge after the pin rises whole
                        low for 2 to 20 periods over its first word of
                        a line of at most 8 words, twice for each trio
``align_mismatch_step`` Three RAW10 lines, a disable and an enable,    Every other line whole, ``CNT_HDR_MIS`` equal
                        and from 110 ns after the enable write 12 RAW  to the number of mismatched packets, and no
                        lines of 1 to 12 groups back to back, line 4 a overflow counted
                        RAW12 line of WC 36 with WC 66 in both header
                        copies of trio 1, three times. Then two trains
                        of 48 such lines with six packets whose WC or
                        VC differs on one trio
``align_short_trio``    Frames on VC 15 of a RAW10 line, a compressed  Every line whole, the second of the pair with
                        line of WC 1280 or a RAW12 or RAW14 line that  its own pixels. Only the short line and the
                        one trio ends 11 to 40 words early, two lines  line behind it may be lost or cut
                        of one header (RAW12 of WC 60 or compressed of
                        WC 256) and two RAW lines, back to back with
                        trio skews of up to 4 words, six times
``align_trio_lines``    Trains of 12 RAW10 lines on VC 3, one or two   The lines that section 2.6 keeps whole by the
                        idle words apart on each trio, of 11 to 17     rule of ``align_core_stream``. A line keeps
                        words a trio with a trio skew of up to 4 words its words when those on the reset trio come at
                        at a depth of 8, and at other depths of 2 x    or after the third edge after the pin rises,
                        ``EB_DEPTH`` - 5 to 2 x ``EB_DEPTH`` + 1 words or when it ends on every trio 20 ns or more
                        with a skew of up to ``EB_DEPTH`` - 4. One     before the pin falls. The reset trio's word at
                        trio's reset pin is low for 2 to 20 periods,   the third edge is a loss mark when it lies
                        and the third edge of its clock after the rise inside a line. Other lines may be lost or cut
                        comes at a line's first word, in the gap ahead but never show other pixels
                        of it, in its middle, or in its last words
                        just ahead of the next line on the other
                        trios, six times over the trios. At a depth of
                        8 the longest reset holds a whole line of its
                        trio
``align_cut_line``      A RAW10 line of WC 980 on VC 3 (85 words a     The lines behind the frame end that section
                        trio) of which one trio sends the first 48     2.6 keeps whole by the rule of
                        words and idles in place of the rest, a frame  ``align_core_stream``, and an overflow
                        end one idle word behind the line on every     counted. The other two trios' words are taken
                        trio, then eight RAW10 lines of 1 to 30        as lost up to 8 core cycles and 4 word periods
                        groups, 1 to 3 idle words apart with a trio    after the short trio's frame-end start, and
                        skew of up to 4 words, four times over the     the word after them as a loss mark. The cut
                        trios                                          line and the other lines may be lost or cut
                                                                       but never show other pixels, and the frame end
                                                                       may be lost
======================= ============================================== ==============================================

2. Tile cases of the register run
=================================

The ``apb`` run also sends the sequences in the following table, which reach
states of the slice tile that the generated cases do not.

======================================================== =====================================================
Sequence                                                 Expected
======================================================== =====================================================
48 RAW lines of 1 to 24 groups                           A short chunk in every order-queue entry, all pixels
RAW line stopped by the next packet's start              A pad pair with ``px_le`` in every stream, four cut
                                                         lines, and the frame end behind it
16 rounds of a full RAW line and a RAW line cut after    Every line and pad pair, 64 cut lines, and the
32 groups                                                frame end behind them
Line with three padding chunks, a pause, then a line     Both lines whole
Line of 128 blocks in five chunks, then a line of two    Both lines whole, and the second line's first pair
chunks received in full while the first is decoded       within the bound of specification section 5.4 in
                                                         every stream
Line that trio 0 ends 40 words early, then a short       Two overflows counted, carried by the next frame's
packet on trio 0 alone                                   starts on trios 1 and 2, and that frame exact
Two back-to-back lines of 256 blocks in four chunks      Both lines whole, with the second line's LS queued
                                                         behind the first line's LE
Five back-to-back lines of 256 blocks                    At least one chunk drop, and the next frame exact
======================================================== =====================================================

3. Elastic buffer unit bench
============================

``tests/unit/csirx_eb_tb.sv`` drives one elastic buffer at depths 8, 12 and
24 (``make unit-eb``, in Icarus). Its write and read clocks run at the word
and core periods with unrelated phases. The bench checks at every edge that
each Gray pointer is a state of the cyclic code and moves by one bit, which
is review case DR-7. It also checks that every word is read once and in
order, that the overflow flag rides on the first word after a loss, that a
full buffer loses exactly the words beyond its depth, and that a read-side
reset drops the words written before it. It is the only bench that reaches
inside a design module, since it tests that module alone.

4. Project checks
=================

The project's own checks beside the sign-off are listed in the following
table.

==================================== =========================================================================
Command                              Check
==================================== =========================================================================
``make xcheck``                      Four-state simulation of the top RTL in Icarus from an unknown start.
                                     Every output must be known once its domain's reset has acted.
``make scan-flush``                  Shift simulation of each routed level's netlist, a pattern through every
                                     scan chain, with each chain's length compared with the expected one
``scripts/measure_*``                Figures of the placed and routed levels that the sign-off does not give,
                                     such as flat utilization, clock insertion and skew, SLVT share, hold
                                     buffer area and static IR drop, run by the targets of ``flow/measure.mk``
``make formal-chunk_buffer``         Three k-induction proofs (SymbiYosys, Z3) that the chunk buffer's outputs
                                     equal those of each of its surviving mutants in every cycle from reset,
                                     with the decoder's inputs free and the chunk-write port's rules assumed
``make formal-chunk_buffer-fault``   Each miter with one port rule dropped, or on a mutant that a run catches,
                                     must end with a counterexample
``make formal-header-check``         Next state of the 99 header-check registers, of the 12 align registers
                                     that read them and of the six ``header_good`` and ``header_fixed`` nets,
                                     proved equal between the top RTL and the placed top netlist (SymbiYosys,
                                     ``abc pdr``), with every register a shared free input matched by name
``make formal-header-check-routed``  The same proof on the routed top after its ECO, against the RTL with the
                                     ECO's fixes, run by ``make signoff``
``make formal-header-check-fault``   The proof on a copy of the netlist with one XOR of header check 0's CRC
                                     made an XNOR must fail
==================================== =========================================================================

The assumptions of the chunk-buffer proofs are the rules of the tile's
chunk-write port, each named in the miter with its section: a word and a
marker never in one cycle (interface specification section 2), marker codes
0 to 5 only (specification section 5.1), no transfer while the tile is in
reset (section 7), words and LE only inside a line opened by LS, LS and frame
markers only between lines, and at most 16 order-queue entries outstanding
(section 5.1). A proof ends PASS or the target fails, so an undecided or
timed-out proof fails too. Each proof takes 20 to 27 s, and the three fault
tasks 37 s together.

The 1.1 documents listed 13 compare points of the top, the header checks'
``header_fixed`` and ``header_good``, as left by sign-off's RTL check to
random simulation. That figure was read from release 1.0's check (11,433 of
11,446 points proved) and carried into 1.1 without a reading of 1.1's own
report, and the two names are nets, not registers. On the rebuild of 1.1
(run 0053) the check proves every point: 3,255 of 3,255 registers' next
states, 167 of 167 outputs and 348 of 348 macro inputs, with nothing in its
``points.txt``. Its proof engine runs with a limit of 100 conflicts a point,
which a restructured CRC cone of 1.0's larger netlist may have exceeded, but
1.0's report is no longer at hand, so that cause is not confirmed. The
header-check proof stands beside it as a check of the project's own. It
takes 40 to 80 s on each netlist, and the placed, synthesized and routed
netlists of 1.1 all pass it (117 points).

Test mode is covered by two checks. The ``scan_capture`` run shows at RTL
that each domain's test clock mux passes ``scan_clk``, that the reset
synchronizers follow their pins while ``test_mode`` is 1, and that capture on
``scan_clk`` loads what the functional logic computes. The RTL has no
chains, so shift is covered by the scan flush on the routed netlists, which
shifts a pattern through all 16 chains with ``scan_en`` and ``test_mode`` at
1 and so also checks the test enable of the clock gates that synthesis adds.
The scan flush checks no capture and no reset bypass.

5. Mutants
==========

The mutant check draws 30 mutants over all modules and 20 more in control
logic at each level, and every run must pass with no mutant on. The draw
follows the RTL, so the cases below are those of release 1.0, with line
numbers of its RTL (commit a19dc11), and section 5.1 gives the draw on RTL
freeze 1.1. The results of 1.0 are shown in the following table. The figures come from ``signoff run
signoff/csirx_slice.toml --only mutants -j 3`` and ``signoff run
signoff/csirx.toml --only mutants -j 3``, each with an out folder of its own,
on the tree of commit 23ffdca, which adds the short core resets of the ``reset_core`` run and the
cut RAW lines of the ``apb`` run. Both runs draw the same mutants as before
these changes.

======= ============ ============ ===========
Level   All modules  Control      Bars
======= ============ ============ ===========
Slice   30 of 30     18 of 20     26 and 14
Top     30 of 30     19 of 20     26 and 14
======= ============ ============ ===========

Two slice mutants that survived the earlier bench are now caught by the
``apb`` run. One drops every LE marker from the order queue's pop count,
which the two back-to-back long lines show as a second LS and an extra cut
line. The other never ends an aborted RAW line, which the RAW line stopped
by a packet start shows as a missing frame end.

The ``backlog`` run catches the slice mutant in which ``read_blocked`` loses
its word-0 term (``csirx_line_store.sv``:104). A block reaches the line store
seven cycles after its above word is taken, and a read in the cycle of the
write waits on the other term. Cut lines cannot expose the term, even when
they are decoded back to back from a backlog, because a cut line ends four
cycles after its last block is taken and the next one needs at least two more,
so its first read falls in the cycle of the write at the earliest. In the
run's first phase the second cut line restarts the prefetch ten cycles after
the first one's block is taken. The second phase sets ``FORMAT.BLOCKS`` to 0.
In each frame row 2 is cut by the start of row 3, which is a bare header cut
by the start of row 4, so row 3 ends five cycles after row 2's block is taken
in 11 of the 12 frames and six cycles after it in the other. Without the term
the prefetch reads word 0 one cycle before the write, and row 4 predicts from
row 0. With the term deleted from a copy of the RTL, the ``backlog`` run fails
at the first pair of row 4 in the first frame of that phase, and the other
eleven runs pass.

The ``apb`` run catches the slice mutant in which ``skip_now`` loses its
request term (``csirx_chunk_buffer.sv``:192). Without the term the fetch reads
every word of the chunks that a finished line leaves, and the next line waits
behind them, which breaks the line-start bound of specification section 5.4.
The run sends a line of 128 blocks in five chunks a slice, so each tile holds
three padding chunks and a quarter of a chunk when the line ends, and a line
of two chunks right behind it. The second line's packet has ended on the link
at least 273 cycles before the first line's last pair in every stream, and
its first pair leaves at most 5 cycles after that last pair. With the term
deleted from a copy of the RTL it leaves 26 cycles after it, past the bound,
and the other eleven runs pass.

The model of the chunk SRAM stops a run with an error when its write clock
rises between two rising edges of its read clock. Both ports take the tile's
core clock, so this catches the top mutant that inverts the write clock of
tile 3 (``csirx_chunk_ram.sv``:14), whose writes land half a cycle early and
look the same in a zero-delay simulation. With the write clock inverted in a
copy of the RTL, every run of the bench stops at the second rising edge of
``core_clk``. The model is a test view of the macro, not design RTL, and with
the real clocks every run passes.

The ``reset_core`` run catches the slice mutant in which ``po_ls`` loses its
reset (``csirx_slice.sv``:268). The tile registers the synchronized core reset
once more, so its first reset edge is the last one of the output stage's pin
registers. A pulse on ``core_rst_n`` that falls and rises between two edges of
``core_clk`` holds the synchronized reset low for two edges only, so the pin
registers leave reset at the next edge and take what the tile loaded at its
first reset edge. At that edge the predictor's last stage still holds its
value from before the reset, and without the reset term ``po_ls`` reloads from
that stage. With a longer pulse the pin registers are still in reset at that
point. Section 7 of the specification sets no shortest reset pulse, and the
streams must stay idle after any reset until the next packet. After the
recorded case the run sends pairs of flat lines of 64 blocks, the second
received in full while the first is decoded, so the second line's first pair
leaves stream 0 a fixed number of edges after the first line's eighth pair
from last (8 in the run, measured before and after the pulses). A pulse of 0.4
of a period is placed in the cycle that starts 4, 3 and 2 edges ahead of that
first pair, one pulse to a pair of lines. Every stream must be 0 from the
first edge of each reset until the next packet, and a frame after the pulses
must be exact. The sign-off's mutant run fails there, with ``px_ls`` high and
``px_valid`` low after the pulse 3 edges ahead. With the reset term removed
from a copy of the RTL, the other eleven runs pass.

The ``apb`` run catches the top mutant in which bit 2 of ``queue_last`` of
entry 5 in tile 0 is stuck at 1 (``csirx_chunk_buffer.sv``:103). Only the last
chunk of a RAW line holds fewer than five words, and the stuck bit makes the
fetch read on to word 4 or beyond of that chunk's slot. Behind a line's last
pair the extra words reach an idle tile, which drops them. A line cut by the
next packet's start has no last pair, so the tile decodes the stale words as
pairs ahead of its pad pair. The run sends 16 rounds of a RAW10 line of 48
groups, which fills three chunks in every tile, followed by a RAW10 line of 32
groups cut after 22 words a trio, which leaves a short last chunk. A round
takes nine order-queue entries and five chunk slots in each tile, so the cut
line's last chunk meets all 16 entries, and its slot holds a full line's pairs
from the round before. Every stream must show the first pairs of the cut line
in order and then the pad pair of specification section 5.4, and the counters
must show 32 more lines and 64 more cut lines. The sign-off's mutant run fails
there, with a pair of an earlier line in stream 0 where the pad pair is due.
With the bit forced in a copy of the RTL, the other eleven runs pass.

The survivors are listed in the following table, with the reason that no
run catches them.

====== ================================================ =====================================================
Level  Mutant                                           Reason
====== ================================================ =====================================================
Slice  ``write_word`` loses its reset                   Only the word count loses its reset, and
       (``csirx_chunk_buffer.sv``:72)                   ``write_slot`` keeps its own. Only a chunk word and
                                                        a chunk entry use the count, since a marker entry's
                                                        copy is never read. After a core reset the demux
                                                        writes a marker to every tile before any word,
                                                        because it writes words only inside a line and a
                                                        line opens with LS. That marker clears the count.
Slice  LS case select inverted in the next value of     A taken LS keeps ``skipping`` as it was, and the
       ``skipping`` (``csirx_chunk_buffer.sv``:261)     codes 6 and 7, which no demux writes, would clear it.
                                                        ``skipping`` is set only while ``fetch_in_line`` is
                                                        1, and a taken LE, LE_CUT, FS or FE clears both, so
                                                        it is 0 at every LS behind one of them. That leaves
                                                        an LS behind an LS with no LE between them, which the
                                                        demux never writes, because the link ends a line
                                                        with a line end or a cut before it accepts the next
                                                        header.
Top    Bit 4 of the overflow delta stuck at 0           The delta reaches 16 only with 16 overflows between
       (``csirx_event_count.sv``:40)                    two transfers, which start at most about 37 ns (16
                                                        word cycles) apart. A word is flagged only when it is
                                                        the first written after a loss, so each flagged word
                                                        needs its buffer to fill and then be read. A buffer
                                                        fills only while the align waits for another trio,
                                                        for its start word outside a packet, where every
                                                        other word is discarded at once, or for its words
                                                        inside a packet, which the first flagged word then
                                                        aborts. At most two trios wait at a time, and each
                                                        wait ends in one read that lets each of them flag
                                                        one word. With the word clocks at one rate, a
                                                        waiting trio must be written faster than it is read,
                                                        which limits it to about one flagged word every four
                                                        word cycles, roughly eight for two trios between
                                                        transfers. This is an estimate at the specified
                                                        clock rates, not a proof.
====== ================================================ =====================================================

5.1 RTL freeze 1.1
------------------

On the RTL of freeze 1.1 both levels pass their bars, the tile on commit
1012c91 and the top on commit 123aa36, whose tile RTL is the same. The
figures come from ``signoff run
signoff/csirx_slice.toml --only mutants -j 3`` and ``signoff run
signoff/csirx.toml --only mutants -j 3``, each with an out folder of its own,
and are shown in the following table.

======= ============ ============ ===========
Level   All modules  Control      Bars
======= ============ ============ ===========
Slice   28 of 30     18 of 20     26 and 14
Top     30 of 30     19 of 20     26 and 14
======= ============ ============ ===========

The control survivors are those of 1.0: ``write_word`` losing its reset
(``csirx_chunk_buffer.sv``:42), the LS select of ``skipping_next``
(``csirx_chunk_buffer.sv``:254) and bit 4 of the overflow delta
(``csirx_event_count.sv``:40), with the reasons of the table above. Two
survivors of the slice's draw over all modules are new, and the testbench is
locked in this release, so both stay open. They are listed in the following
table.

====== ================================================ =====================================================
Level  Mutant                                           Reason
====== ================================================ =====================================================
Slice  The word-0 term of ``read_blocked`` stuck at 0   1.1 writes a block's last pair in the cycle it
       (``csirx_line_store.sv``:108)                    leaves the predictor. The ``backlog`` run's early
                                                        word-0 read now falls in that cycle and waits on the
                                                        write term, so no run exposes the word-0 term. The
                                                        term still guards a read one cycle earlier, which
                                                        no run produces. This is a gap of the testbench.
Slice  ``have_credit`` stuck at 0 in the next value     ``fetch_in_line`` then stays 1 after a plain LE.
       of ``fetch_in_line`` (``csirx_chunk_buffer.sv``  The demux writes no chunk between an LE and the next
       :264)                                            LS, and FS, FE or LS clears ``skipping``, so no
                                                        output changes. This is a reading of the RTL, not a
                                                        proof, and this mutant was not drawn on 1.0's RTL.
====== ================================================ =====================================================

5.2 Known gaps of 1.1
---------------------

The area recovery of 1.1 rests on a few properties that the testbench
passes on but does not prove. They are listed here with what stands in.

- The data skid of tile 0's demux writer serves a RAW flush followed by a
  line start in the next cycle and a beat for tile 0. At the specified
  clocks the link never brings them that close, because the align's next
  header comes at least 6 cycles after a RAW flush (a sweep of 336 RAW10
  lines of 1 to 14 groups at 8 trio skews). The skid is reached only with
  ``core_clk`` slower than about 600 MHz, where the link outpaces the
  gearbox, and the ``demux_skid`` run exercises it there at 1.8 ns (section
  5.3). The same holds for the align's wait for the gearbox in its decision
  state (``csirx_align.sv``:177).
- The RAW unpack takes its group start from a shift decoded a cycle ahead
  from the next fill. This holds because the format changes only at a RAW
  line's header, whose ``unpack_clear`` cycle comes ahead of the line's first
  beat, and because only a line's last beat is short, so RAW12 groups start
  at word 2 or 4.
- The gearbox holds at most four waiting units, because a read arrives only
  with room.
- The header check tests the second header copy while the align still holds
  word 2, the payload CRC reads the align's held CRC, and the CRC check uses
  the data tree in the cycle after the packet's end, when no beat can arrive.
- The chunk SRAM's write enable and data come straight from the tile's
  ``cw_valid`` and ``cw_data`` pins. Their hold at the SRAM rests on the
  SRAM clock's scheduled offset, which the sign-off's timing of both levels
  and the flat timing judge.

5.3 Extra runs and proofs
-------------------------

The extra runs of section 1.1 and the formal checks of section 4 answer
every survivor of 1.1. The top is judged on its RTL with the ECO's fix
(design review VF-1), and the tile on the frozen RTL. The figures before
come from the draw on RTL freeze 1.1 (section 5.1) and those after from
``signoff run ... --only design,coverage,mutants -j 3`` on the tree of
commit 0e21396 with the runs and proofs merged, each level with an out
folder of its own. The results are shown in the following table.

======= ======================= ======================= ======================= =======================
Level   All modules before      All modules after       Control before          Control after
======= ======================= ======================= ======================= =======================
Slice   28 of 30                29 of 30                18 of 20                18 of 20
Top     30 of 30                30 of 30                19 of 20                20 of 20
======= ======================= ======================= ======================= =======================

A release run counts the twelve runs of the design's own bench alone, which
give the figures of section 5.1 (slice 93.3% and 90.0%, top 100% and 95.0%).
The survivors of 1.1 end as shown in the following table.

====== ================================================ ================================================
Level  Mutant                                           Outcome
====== ================================================ ================================================
Slice  Word-0 term of ``read_blocked`` stuck at 0       Caught by ``word0_read``, which fails at frame 3's
       (``csirx_line_store.sv``:108)                    row 2 with the term removed from a copy of the
                                                        RTL. Its row 1 is cut four cycles after row 0's
                                                        block is taken, so row 2's word-0 prefetch comes
                                                        a cycle before that block's write. This needs
                                                        the trios' edges within 0.76 ns, which the run
                                                        gets by stopping trio 2's idle clock for one edge
Slice  ``have_credit`` stuck at 0 in the next value     Proved to change no output
       of ``fetch_in_line`` (``csirx_chunk_buffer.sv``  (``formal-chunk_buffer-le_fetch_in_line``). It
       :264)                                            differs only for a chunk between an LE and the
                                                        next LS, or a frame marker inside a line
Slice  ``write_word`` loses its reset                   Proved to change no output
       (``csirx_chunk_buffer.sv``:42)                   (``formal-chunk_buffer-write_word_reset``). The
                                                        first marker after reset clears the count before
                                                        any word arrives
Slice  LS select of ``skipping_next`` inverted          Proved to change no output
       (``csirx_chunk_buffer.sv``:254)                  (``formal-chunk_buffer-ls_skipping``). An LS
                                                        reaches the head only with no line open, where
                                                        ``skipping`` is 0
Top    Bit 4 of the overflow delta stuck at 0           Caught by ``overflow_rate``, which reads 4 for 20
       (``csirx_event_count.sv``:40)                    overflows with the bit forced in a copy of the
                                                        RTL. Sixteen overflows reach one transfer only
                                                        while a disabled receiver discards full buffers
                                                        of flagged words. With the receiver enabled a
                                                        transfer sees at most 14 or 15, and 16 would need
                                                        a word clock 11% above its specified rate
====== ================================================ ================================================

Sign-off still counts the three chunk-buffer mutants as survivors, because
its own proof takes any input at the tile's ports, and inputs that break
the port rules do expose them (each fault task of section 4 finds such a
sequence). The project's
proofs hold them equivalent, so no mutant of either level is left without
a run that catches it or a proof. The proofs assume that the top writes the
chunk-write port by its rules, which rests on a reading of the demux and on
a monitor of all four tiles' ports that saw no violation in the twelve runs,
not on a proof.

The run ``overflow_burst`` failed on the frozen RTL of 1.1, with
``CNT_OVERFLOW`` at 18 for 22 flagged words, and passes on the RTL with the
ECO's fix. No other run found a fault of the RTL. The overflow runs were
rebuilt when alignment came to match starts by their arrival time
(specification section 2.6). On copies of that RTL, an overflow count that
saturates at 7 fails both runs at ``EB_DEPTH`` 8 and 24, and one that
saturates at 15 fails both at 24 only (41 of 52 and 126 of 159), since ten
overflows wait at the peak at depth 8. A count that counts two where three
trios' flags are read in one cycle fails ``overflow_burst`` at both depths
(62 of 63 and 158 of 159). A count that saturates at 31 passes both runs.
At the specified clock rates no more than two buffers hold flagged words at
a time, and the runs leave 26 overflows waiting at the peak at depth 24.

5.4 Recovery runs
-----------------

The recovery runs of section 1.2 up to ``apb_reset_ready`` fail on the RTL
of release 1.2 (commit c060486), each with the symptom of its design review
case (VF-8 to VF-15), and pass on the RTL of release 1.3. The five runs
from ``align_enable_lines`` on fail on the RTL of release 1.3 (VF-16 to
VF-20) at ``EB_DEPTH`` 8 and 24, and ``align_core_stream``,
``align_trio_lines`` and ``align_cut_line`` fail on the RTL of release 1.4
(VF-21 to VF-23) at both depths. On the RTL of release 1.5 every run of
``make bench-depth24`` passes at depth 8, and at depth 24 every run passes
except ``align_core_stream``, which reads two lines inside the limits of
specification section 2.6 with equal headers as one mixed line. The section
allows this, and the run's check, that no line shows other pixels, is kept
as it is. The draw on the RTL of 1.5, with every extra run that sign-off
takes, is shown in the following table. The slice's figures come from its
sign-off in run 0058, and the top's from sign-off's design, bench,
coverage and mutant checks on the RTL of 1.5 at commit 1cedbee.

======= ============ ============ =====================================
Level   All modules  Control      Survivors
======= ============ ============ =====================================
Slice   28 of 30     18 of 20     The three chunk-buffer mutants of
                                  section 5.3, proved to change no output,
                                  and the word-0 term of the line
                                  store's ``read_blocked``, which
                                  ``word0_read`` no longer reaches
Top     30 of 30     20 of 20     None
======= ============ ============ =====================================

6. Coverage
===========

All twelve runs together are held to 90% of the RTL's lines and branches at
each level. The figures in the following table come from ``signoff run
signoff/csirx_slice.toml --only lock,design,bench,coverage -j 3`` and
``signoff run signoff/csirx.toml --only lock,design,bench,coverage -j 3``,
each with an out folder of its own, on the same working tree as the mutant
figures, where every run passed at both levels.

======= ======================= ======================= ==================
Level   Lines                   Branches                Simulation time
======= ======================= ======================= ==================
Slice   98.7% (542 of 549)      98.3% (232 of 236)      2.7 s
Top     98.3% (1,222 of 1,243)  97.2% (560 of 576)      2.7 s
======= ======================= ======================= ==================

On the RTL of freeze 1.1 (``signoff run --only coverage``, commit 1012c91
for the tile and 123aa36 for the top) the tile reaches 98.7% of lines (519
of 526) and 98.3% of branches (226 of 230), and the top 98.1% (1,221 of
1,245) and 96.8% (551 of 569).

With the extra runs of sections 1.1 and 1.2 that sign-off takes, on the RTL
of release 1.5, the tile's sign-off in run 0058 and the top's coverage check
at commit 1cedbee pass. The design's own twelve runs alone give 98.7% of
lines and 98.4% of branches in the tile and 98.3% and 97.3% at the top. The
lines that no run reaches at the top are the alignment's abort in DECIDE
and its state default, the test clock mux and reset bypass, which only
``scan_capture`` drove, tile 0's demux skid, which only ``demux_skid``
drove, and the saturation of two counters.

With the extra runs of section 1.1, on the tree of commit 0e21396, the tile
reaches 98.7% of lines (519 of 526) and 99.1% of branches (228 of 230), and
the top, judged on its RTL with the ECO's fix, 99.0% (1,232 of 1,245) and
98.4% (560 of 569). The design's own twelve runs alone give the figures of
RTL freeze 1.1. The lines and branches that no run reaches are listed in
``coverage/uncovered.txt`` of each out folder, and each one's reason is
given in the following table.

============================================ =====================================================
Line or branch                               Reason
============================================ =====================================================
``csirx_align.sv``:269 and 276, an abort in  Reachable, not exercised. In those states only a
the check and decision states                link-down aborts, and a trio reset or a disable
                                             would have to be seen in exactly that core cycle
``csirx_align.sv``:278, the decision state   Unreachable at the specified clocks (section 5.2)
waiting for the gearbox
``csirx_align.sv``:291, default of the state Codes 5 to 7 of the 3-bit state never occur
``csirx_align.sv``:446, the waiting          At most ``EB_DEPTH`` + 2 overflows can wait, 26 at
overflow count saturating at 31              a depth of 24 (specification section 2.7)
``csirx_apb_regs.sv``:281, a 16-bit counter  Reachable, not exercised. It needs 65,536 events
saturating                                   between clears, about 0.2 ms of link time
``csirx_event_count.sv``:48, an 8-bit delta  Unreachable. A transfer takes about 21 core cycles
saturating                                   and a count gets at most 4 pulses a cycle
``csirx_chunk_buffer.sv``:288 and 289,       The demux never writes marker codes 6 and 7
default of the marker code
``csirx_slice_control.sv``:181,              The demux sets bit 56 on every RAW word
a RAW word without its marker bit
============================================ =====================================================

7. Open items
=============

The checks that stay open after the runs and proofs of section 5.3, or
that rest on a stand-in, are listed in the following table. The items of
the bench and the proofs come from commit 0e21396, and those of the layout
from release 1.5 (run 0058).

===================================== ===================================================== =====================================================
Item                                  Reason                                                What stands in
===================================== ===================================================== =====================================================
Release 1.5 has no uninterrupted      Its top, repair ECO, sign-off and scripts ran in      Every stage was built from committed files, and the
run of ``make signoff``               run 0058 on a build whose tile the stage script       stage script found the reused tile's inputs
                                      reused by content from run 0055                       unchanged by content
``align_core_stream`` fails at depth  After a core reset two short lines inside the limits  None. Listed in ``signoff/pending``; sign-off runs
24                                    of specification section 2.6, with equal headers,     the bench at depth 8, where the run passes
                                      are read as one mixed line, which the section allows
The band between the tolerated skew   The bench's synchronizers never go metastable, so     The band is stated in specification section 2.6,
and the never-matched limit           each run sees arrivals at one of the two cycles that  and the runs expect only the lines outside it
                                      silicon can give, and a start in the band is matched
                                      or not by the phase of the bench's clocks
Hold in shift misses on two input     ``scan_in[11]`` by -6.7 ps at FF and ``ppi1_data[4]`` None. Listed in ``signoff/pending``; flat timing
ports of the top                      by -2.1 ps at SS in run 0057, which the repair ECO's  reads the same misses
                                      shift step saw as met
Port rules of the chunk-write port    The chunk-buffer proofs assume them, and no proof     A reading of the demux, and a monitor of all four
are not proved at the top             shows that the demux keeps them                       tiles' ports that saw no violation in twelve runs
Tile 0's demux data skid is dead at   The link never outpaces the gearbox at 850 MHz, and   ``demux_skid`` exercises it with ``core_clk`` at
the specified clocks                  the RTL is frozen                                     1.8 ns, and it fails with the skid removed
Two align aborts and a 16-bit         Reachable, but only in one core cycle of a state or   The reasons of section 6
counter's saturation not exercised    after 65,536 events
``scan_capture`` shown failing on     Six of the nine bad copies of a test clock mux or a   The three copies that were run all fail
three bad copies only                 reset synchronizer were not run
DRC on sampled windows                Sign-off's deck runs on a draw of 10 um windows (81   Every draw passed, and the windows that no draw
                                      of 403 at the top in run 0057)                        reached are unchecked
Detailed-router markers after the     The ECO's func step ended with 904 markers in run     Sign-off's rule check of the final database finds
ECO's routing                         0057 (391 in run 0056, which the router also found    none with the LEF's spacing
                                      on the base's unchanged database). The shift step
                                      ended with none
LVS without device extraction         Sign-off traces metal and vias to the pins, and the   Every run of the bench passes on the final netlists
                                      SRAMs are black boxes taken as their LEF pins         of both levels in sign-off's gate-level check
SRAM timing at TT only                The kit gives the SRAMs one typical Liberty view      A 10% derate on the SRAM cells at every corner, so
                                                                                            slack at SRAM pins is an estimate
Trio trees above their plan           Each trio tree starts at its test clock mux and an    The PPI ports are timed at the pin with these trees
                                      SLVT root buffer (126.8 to 141.2 ps at SS, plan       and meet setup and hold
                                      100 ps)
===================================== ===================================================== =====================================================

The items of 1.1 that are closed are the five mutant survivors (section
5.3), tile 0's unreached skid (reached by ``demux_skid``), the bench that
never drove ``scan_clk`` (``scan_capture``) and the partial RTL-to-netlist
proof of the top (every point proved in run 0053, section 4).
