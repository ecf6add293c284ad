.. ----------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their fixes
.. ----------------------------------------------------------------------------

===========================
Settat-CSIRX design review
===========================

The plan was reviewed before design work against the requirements alone,
and a second review of the plan followed. The fixes of both reviews are in
the specification. Implementation found further faults in runs of the flow,
and their fixes are in the flow or in the plan's figures. Each fault below
was shown by a concrete failing case. Each serious fault is covered by a
named testbench run or flow run, or is marked open with the run that will
cover it.

1. First review
===============

The faults of the first review are listed in the following table. Bench runs
are named by their ``+test`` argument.

===== ============================================ ======== ============================================ ==============================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==============================
DR-1  At 7 bits per pixel a slice gets 12.1 bits   Serious  The workload run sends compressed lines of   ``workload`` (figure at least
      a cycle and needs 14, so the figure reads             width 5 at most, 1,024 cycles apart. A       8.0), ``linerate``
      6.95, and a RAW10 line reads 4.84                     second run at full link rate with 7 to 8
                                                            bits per pixel and RAW lines loses no pixel
DR-2  Median edge needs compare, mux and add in    Serious  Two 18-bit adds in parallel, *X* chosen a    ``predictor``, placed slack of
      series, and a 15-bit sum of 16,380 + 7                stage early, then select and clip, in 750 ps the predictor loop
      wraps and clips to 0                                  at SS
DR-3  Early SRAM clocks cannot be made with delay  Serious  SRAM clock pins are connected to a higher    Tile run 0012: routed SRAM
      cells, and insertion would reach 420 ps               node of the same tree, about 85 ps early     clocks -82.9 to -86.7 ps at
                                                                                                         SS, hold met at FF
DR-4  A delay cell at FF is 0.57 of its SS delay,  Serious  The schedule gives each offset at SS and at  Tile run 0012: -51.5 to
      so one offset value fails the skew check              FF, and SRAM offsets are at least 45 ps at   -55.4 ps at FF, skew 44.3 ps
      and SRAM hold                                         FF                                           at SS and 27.8 ps at FF
DR-5  The command's utilization counts each tile   Serious  53% is the flat figure over the top's core,  Flat utilization script, 52.7%
      as a macro and reads about 79%                        measured by the project's own script         at placement (run 0041)
DR-6  The instance estimate leaves out growth      Minor    Instances counted as placed, before the      64,334 placed at EB_DEPTH 8,
                                                            clock tree, EB_DEPTH trims the count         34% over (run 0047)
DR-7  A 24-state Gray pointer changes three bits   Serious  Cyclic single-step Gray code of 2 x          Gray assertion in the
      at its wrap                                           EB_DEPTH states                              elastic-buffer unit bench at
                                                                                                         depths 8, 12 and 24
DR-8  Chunks carry no line or frame boundary, so   Serious  Markers in order with the chunks, realign at ``errors``
      one dropped chunk breaks a slice for good             every line start, drop the rest of the line
DR-9  A stopped word clock leaves a garbage write  Serious  Each side learns the other's reset from its  ``stopped_clock``
      pointer that the core side reads                      synchronized reset and holds its pointer
DR-10 Toggle synchronizers report events after a   Serious  Events cross by the request and acknowledge  ``reset_core``, ``reset_pclk``
      reset of one domain                                   handshake
===== ============================================ ======== ============================================ ==============================

2. Second review
================

A second review of the plan found the cases in the following table. Each fix
changes the plan and is adopted in the specification.

===== ============================================ ======== ============================================ ==============================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==============================
R2-1  Frame start cleared the chunk buffers while  Serious  FS is a marker in each tile's order queue,   ``frames``
      the tiles still decoded the last line, and            and nothing is cleared
      about 250 pixels a slice were lost
R2-2  Frame end and the end of a cut line had no   Serious  Markers need no slot and are written at      ``frames``, ``errors``
      chunk slot to ride on, and padding a cut              once. A cut line ends at once with one pad
      line took 951 cycles, so the next lines               pair, so it costs only itself
      overflowed in turn
R2-3  A RAW line right behind a compressed line    Serious  RAW pairs pass through the tiles' chunk      ``linerate``
      met the tile's output in one register                 buffers, in order behind the compressed line
R2-4  A core reset during link idle let the core   Serious  During core reset each read pointer is       ``stopped_clock``
      read seven old words and report a frame end           loaded from the synchronized write pointer,
      twice                                                 and the write pointer is kept
R2-5  The last word of a burst waited in the       Serious  PPI words are written into the elastic       ``stopped_clock``
      input register for a word-clock edge that             buffer at the edge where they are valid
      never came
===== ============================================ ======== ============================================ ==============================

3. Findings during implementation
=================================

The faults found in runs of the flow are listed in the following table, each
with the run that showed it. A fix that no run has proven yet is marked open,
with the check that will cover it.

===== ============================================ ======== ============================================ ==============================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==============================
IM-1  Synthesis gave 11,830 cells a tile and       Serious  The plan's size is corrected to the size as  Run 0047 (64,334 placed at
      19,912 at the top, against 8,000 and 16,000           built, with EB_DEPTH at its least value of   EB_DEPTH 8 for release 1.0)
      planned (runs 0001, 0002)                             8. The design is neither padded nor cut
IM-2  The stock tree put the tiles' clock pins     Serious  The tiles get a trunk of their own, and the  Run 0045, 322.2 ps at SS
      behind the top's registers and moved the              mux is held at its pin
      core clock mux 114 um, so insertion reached
      485.6 ps (run 0041)
IM-3  The flow's clock buffers gave a net and an   Serious  Nets of the flow's clock buffers take a      Run 0043, where sign-off reads
      instance one name, and sign-off could not             ``_clock`` suffix                            the netlist and equiv passes
      read the netlist (run 0042)
IM-4  The first standard-cell row above the tiles  Serious  Half a halo on the tiles' north side in the  Run 0044, 1.64% at the top
      got no via to the grid, and its drop read             top's grid                                   (2.57% summed); run 0045,
      43.77% (run 0043)                                                                                  1.62%
IM-5  Hold in shift missed at two scan inputs by   Serious  The tester's inputs get 15 ps more margin in Run 0044, no scan input
      6.3 ps at SS (run 0043)                               the shift repair, and the ECO's shift step   among the misses; the ECO's
                                                            repairs the rest on extracted parasitics     shift step for the rest
IM-6  Flat timing took its port budgets against    Serious  Port budgets from the reference registers    Run 0044, flat timing fails
      the mean of every register, the tiles'                that the top's own sign-off takes            at -11.3 ps in shift at FF,
      included, and did not see the shift hold                                                           as sign-off does
      misses of IM-5 (run 0043)
IM-7  Six pins at the top over the 0.32 ns slew    Serious  20% slew margin in the top's repair          Runs 0044 and 0045, electrical
      limit, worst 0.404 ns (run 0043)                                                                   passes
IM-8  Skew across both levels 80.9 ps at SS        Minor    Each group of registers on one clock driver  Run 0045, 41.8 ps at SS and
      against 80 ps (run 0043)                              is delayed to within 18 ps of the latest     44.0 ps at FF
IM-9  The trio tree, balanced to the core tree in  Serious  Hold repair of the ECO's shift step on the   Run 0045's ECO
      shift at SS only, launches trio 0's buffer            extracted layout
      words 7 to 11 ps early at FF (runs 0044,
      0045)
IM-10 The outline allowed 4% of growth, and the    Minor    The outline allows 14%, from the routed      Run 0045, 53.7%
      routed layout read 54.6% of flat                      top of run 0044
      utilization (run 0044)
IM-11 The smaller register block of the first      Serious  The register block goes back to its 1.0      Run 0050, crossings pass
      freeze 1.1 read the core side's held delta            form, which registers the word on the APB
      word through logic into ``pclk`` registers,           side first, at RTL freeze 1.1 (123aa36)
      1,656 unlisted crossings (run 0049)
IM-12 Synthesis kept one register for the top bit  Minor    The crossing list names the pointers by      Run 0050, 24 crossings on
      of each elastic buffer's Gray and binary              their ``wr_`` and ``rd_`` prefixes           both layouts
      pointer under either name, and the list of
      full names missed it (run 0050)
IM-13 The tile missed hold at FF by 2.3 ps on      Serious  Hold repair with 10 ps over the global       Run 0052, tile hold +4.7 ps
      five scan links from ``scan_in[0]``, whose            route's estimate
      capture registers hang on the late ungated
      tree (runs 0049, 0050)
IM-14 ``core_clk`` insertion rose to 345.2 ps and  Serious  Late clock groups in the tile move one       Run 0052, 324.2 ps and
      skew to 58.2 ps at SS, because the tile's             buffer up their tree, and the top's trunk    49.4 ps at SS
      gated groups spread over 27 ps and the                has one stage for every 100 um
      top's root delays follow the latest (run
      0050)
===== ============================================ ======== ============================================ ==============================

4. Findings of verification
===========================

The runs and proofs added after release 1.1 found the cases in the
following table. Each row names the run or check that shows it. Cases VF-1
to VF-7 are those of verification plan section 5.3, and VF-8 to VF-15 those
of the recovery runs of its section 1.2, which fail on the RTL of release
1.2 and pass on that of release 1.3. Cases VF-16 to VF-20 are those of the
recovery runs that fail on the RTL of release 1.3 and pass on that of
release 1.4, except VF-17. Cases VF-21 to VF-23 fail on the RTL of release
1.4. They are mended by matching starts by their time on the link
(specification section 2.6), and the limits of the ports that remain are
stated there. On the RTL of release 1.5 the runs that cover VF-2, VF-5 and
VF-6 (``word0_read``, ``demux_skid`` and ``scan_capture``) fail and are
left out of sign-off, so those cases are not covered by any passing run.

===== ============================================ ======== ============================================ ==============================
Case  Failing case                                 Severity Fix                                          Covered by
===== ============================================ ======== ============================================ ==============================
VF-1  The align's count of overflows waiting to    Serious  The count is widened to 5 bits by the top's  ``overflow_burst`` passes on
      be reported saturates at 7, and a disabled            ECO (``eco/align_overflow.patch``), and at   the fixed RTL; sign-off's
      receiver discarding two full buffers of               most 30 flagged words can wait               ``equiv`` and ``rtl`` checks
      flagged words lost four of 22 overflows                                                            of the ECO's netlist, run
      (``overflow_burst`` on 1.1's RTL)                                                                  0054 (release 1.2)
VF-2  No run read word 0 of an above row ahead of  Minor    Run ``word0_read``, with one trio clock      Mutant of
      a short row's write, so the line store's              moved by half a word period while idle       ``csirx_line_store.sv``:108
      word-0 guard survived as a mutant                                                                  caught
VF-3  Three chunk-buffer mutants change no output  Minor    A formal miter of the chunk buffer under     ``make formal-chunk_buffer``,
      for any input that the demux writes                   the chunk-write port rules                   k-induction PASS
VF-4  Sixteen overflows between two event          Minor    Run ``overflow_rate``, which discards full   Mutant of
      transfers need a disabled receiver, so bit            buffers of flagged words with the receiver   ``csirx_event_count.sv``:40
      4 of the overflow delta survived                      disabled                                     caught
VF-5  Tile 0's demux data skid is unreachable at   Minor    None in the frozen RTL. Run ``demux_skid``   ``demux_skid``, with the skid
      the specified clocks, since the link never            reaches it with ``core_clk`` at 1.8 ns       removed it fails
      outpaces the gearbox (the verification plan
      of 1.1 said that it could)
VF-6  No run drove ``scan_clk``                    Minor    Run ``scan_capture`` of test mode at RTL     ``scan_capture``, fails on a
                                                                                                         wrong test clock mux or reset
                                                                                                         bypass
VF-7  The open items of 1.1 named 13 unproved      Minor    1.1's own report is read on its rebuild,     Run 0053, every point proved;
      compare points of the top's RTL check,                which proves every point, and a proof of     ``make formal-header-check``
      read from 1.0's report                                the header checks of the project's own is
                                                            added
VF-8  Alignment paired a start held on one trio    Serious  Starts are matched in groups within a        ``align_recover``,
      with a later packet's start on the others             window of 2 x ``EB_DEPTH`` - 1 cycles, and   ``core_reset_start``
      after an enable, a core reset or an early             a group in which a trio lost its start is
      packet end, and never fell back in step               discarded (specification section 2.6)
VF-9  A trio reset left the other trios' starts    Serious  The same rules give the starts up when the   ``trio_reset_hold``
      of the aborted line held, and the next                window ends, and they are held within it
      frame's FS was a header mismatch                      while a trio is down
VF-10 A trio reset shorter than one word period    Minor    The write side takes the read pointer at     ``trio_reset_pulse``
      met the old read pointer and lost the first           its reset value until the cleared pointer
      word with a false overflow                            arrives
VF-11 The line store's prefetch stayed past the    Minor    The prefetch restarts at a line start whose  ``blocks_change``
      last block after a FORMAT.BLOCKS change with          block count differs from the line before
      no frame start, or after a core reset
VF-12 A long packet with WC 0 counted a payload    Minor    The last beat's size is loaded at each       ``crc_empty``
      CRC error after a shorter packet                      header
VF-13 A FORMAT write while enabled changed the     Minor    Each tile takes FORMAT.DEPTH and             ``format_line``
      depth or block count inside a line                    FORMAT.BLOCKS at the line's LS marker
VF-14 ``apb_pready`` was 1 at the first ``pclk``   Minor    ``apb_pready`` is gated by the APB side's    ``apb_reset_ready``
      edge after ``presetn`` fell, so a write in            synchronized reset, which asserts with
      its access cycle was lost                             ``presetn``
VF-15 A packet at the fourth word-clock edge       Minor    The documents state the bound that the       ``core_reset_start``
      after a core reset could be lost, against             design meets, 17.4 ns (specification
      the documents' four-edge rule                         section 7)
VF-16 An enable or core reset between the first    Serious  A start that comes while the receiver is     ``align_enable_lines``
      words of one line left two trios holding              disabled fails its group, and the group's
      its start, which were paired with the next            later starts are discarded
      line on the third, so every later line of
      equal lines came out mixed
VF-17 A core reset while lines stream back to      Serious  The same rule, and a trio whose first word   ``align_core_stream``
      back left one trio holding a start whose              after a reset is not a start loses its
      partners were discarded, until its buffer             place
      overflowed into the next packet
VF-18 A trio reset at a line's first words left    Serious  The other trios' starts are given up when    ``align_trio_stream``
      the other trios holding that start for                the window ends
      150 ns, paired with the next line
VF-19 A genuine header mismatch soon after an      Serious  The mismatch rule that passed the next       ``align_mismatch_step``
      enable made in-step trios pass their next             start is removed, since groups cannot pair
      start, and the next packet was lost                   packets apart by more than the window
VF-20 A trio that ended a line early let the       Serious  A flagged word that is not a start, shown    ``align_short_trio``
      others lose the next line's start, and the            while a group is open, fails the group
      line after it was paired with the held
      start and came out mixed
VF-21 A core reset while short lines stream lost   Serious  Starts are matched by their arrival time on  ``align_core_stream`` at depth
      every line after the reset on one trio's              the link, and a trio's first word after a    8 (fails at depth 24, where
      lost start (VF-17), and the line after the            reset that is not a start opens a failed     the traffic lies within the
      17.4 ns bound was lost                                group of the lost packet only                limits of section 2.6)
VF-22 A trio reset that ended inside a line lost   Serious  The same: the first word after the reset     ``align_trio_lines``
      the next line, whose starts joined the                takes only the starts that came within the
      failed group opened by that first word                loss-mark window after it
VF-23 A line cut short on one trio lost the two    Serious  Starts held in a buffer keep their arrival   ``align_cut_line``
      lines after the frame end that followed it,           time, so a start that waited behind a full
      paired one packet apart by the window                 buffer is not paired with later starts
      counted at the heads
===== ============================================ ======== ============================================ ==============================
