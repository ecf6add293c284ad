.. ----------------------------------------------------------------------------
.. specification.rst  Settat-CSIRX functional and physical specification
.. ----------------------------------------------------------------------------

=========================================
Settat-CSIRX specification
=========================================

Settat-CSIRX receives CSI-2 packets over a three-trio C-PHY link and
delivers four slice streams of two pixels each. RAW10, RAW12 and RAW14 lines
are unpacked and dealt to the four streams. Compressed Bayer lines, sent under
one user-defined data type, are cut into 64-byte chunks, spread over four
slice tiles and decoded there at two pixels a cycle per tile. The block runs
on ``core_clk`` at 850 MHz (1.176 ns) in ASAP7. It is built as a top level
``csirx`` and four copies ``u_slice0`` to ``u_slice3`` of one hardened tile
``csirx_slice``.

The requirements are the customer's hand-off text. Corner and OCV practice
follows the reference document *Timing corners, modes and OCV* (sections
"The Two Corner Analysis", "OCV Timing Checks" and "CRPR/ CPPR"). Ports and
registers are listed in the interface specification.

1. Overview
===========

1.1 Data flow
-------------

Each trio's PHY delivers 32-bit words on its own word clock (``tw0_clk`` to
``tw2_clk``, 428.6 MHz). A trio front end writes them into an elastic buffer,
and the core side reads them on ``core_clk``. The trio alignment reads the
three buffers in lockstep from a common packet start, checks the packet
headers, and merges the trios' 16-bit words into 64-bit beats. The packet
layer checks the payload CRC, filters on virtual channel and data type, and
passes RAW lines to the unpacker and compressed lines to the slice demux.

The demux writes chunk *k* of a compressed line to tile *k* mod 4, and
writes unpacked RAW pixel pairs to the same tiles so that every line leaves a
stream in link order. Each tile decodes its chunks, keeps its last two rows
in two line-store SRAMs, and drives one output stream through a register at
the pins.

1.2 Rates
---------

The link carries at most 3 x 32 bits at 428.6 MHz, which is 48.4 bits per
core cycle. Each tile outputs one pixel pair a cycle, so the block peaks at
8 pixels a cycle (6.8 Gpix/s). A compressed slice line of *W* pixels takes
*W*/2 cycles to decode. At 7 bits per pixel or more the link delivers a slice
line in at least *W*/2 cycles, so the tiles keep up with the link. Below
7 bits per pixel the link is faster than the tiles, and the chunk buffers
absorb the difference within one line (section 12.3). RAW lines need at most
4.84 pixels a cycle at RAW10, well below the output rate.

2. Link and packets
===================

2.1 PPI words
-------------

Each trio *n* has ``ppi``\ *n*\ ``_data[31:0]`` and ``ppi``\ *n*\ ``_valid``,
sampled on the rising edge of ``tw``\ *n*\ ``_clk``. Bits [15:0] hold the
earlier 16-bit C-PHY word and bits [31:16] the later one. A packet occupies
consecutive valid cycles. Between packets ``valid`` is low for at least one
word-clock cycle, and the first valid word after a low cycle starts a packet.
The word clock of an idle trio may stop at any time after its last valid
word, and restarts before the next packet. Each word clock may run at any
frequency up to 428.6 MHz, and the three need not be equal. The tolerated
skew between trios is a time (section 2.6), so at a slower word clock it
covers fewer words.

The word at a valid edge is written into the elastic buffer at that same
edge, so a word never waits for a later clock edge.

2.2 Packet header
-----------------

Every packet starts with a header of three PPI words on each trio. The header
is sent identically on all three trios. It carries six 16-bit words, h0 to h5,
with h0 in bits [15:0] of the first PPI word. h0 to h2 are the first copy and
h3 to h5 the second. The header words are shown in the following table.

====== ========= ============================================================
Word   Bits      Content
====== ========= ============================================================
h0     [5:0]     Data type (DT)
h0     [9:6]     Virtual channel (VC), 0 to 15
h0     [15:10]   Reserved, sent as 0, not checked
h1     [15:0]    Word count (WC): payload bytes, or the short packet's data
h2     [15:0]    CRC-16 over the bytes h0[7:0], h0[15:8], h1[7:0], h1[15:8]
h3..h5           Second copy of h0..h2
====== ========= ============================================================

The CRC-16 of the header and of the payload is the CSI-2 checksum: polynomial
x^16 + x^12 + x^5 + 1, bits processed LSB first, initial value 0xFFFF, no
final inversion (the check value of the ASCII string "123456789" is 0x6F91).

Each trio checks both copies. A trio's header is its first copy if that CRC
matches, else its second copy if that CRC matches (counted as a corrected
header), else the trio has a header error. The packet is accepted only if no
trio has a header error and the three trios' headers agree in DT, VC and WC.
A header error and a header mismatch are counted and the packet is dropped.
A dropped packet counts one header error or one header mismatch, however
many trios are at fault. Each trio that used its second copy counts one
corrected header, also in a packet that is dropped.

2.3 Short and long packets
--------------------------

Data types 0x00 to 0x0F are short packets and carry no payload. Frame start
(0x00) and frame end (0x01) are used. The other short packets are accepted
and ignored. Data types 0x10 and above are long packets.

A long packet carries WC bytes of payload. Its 16-bit payload words are
dealt over the trios so that word *w* is the (*w* div 3)-th word of trio
*w* mod 3, in time order after the header. The first byte of a 16-bit word is
bits [7:0]. The WC/2 payload words are followed by one word holding the
payload CRC-16, and then by filler words (any value, not checked) up to a
multiple of six words, so that all trios end on the same PPI word. A long
packet therefore takes 3 + ceil((WC/2 + 1)/6) PPI words on each trio.

WC must be even for every long packet that passes the filter. An odd WC is a
length error, and the packet is dropped.

2.4 Filter
----------

A packet passes the filter when the receiver is enabled (``CTRL.ENABLE``) and
its VC equals ``CTRL.VC``. Of the packets that pass, the following data
types are used.

========= ==================== ===============================================
DT        Packet               Use
========= ==================== ===============================================
0x00      Frame start          Frame start marker to every stream
0x01      Frame end            Frame end marker to every stream
0x2B      RAW10 line           Unpacked and dealt to the streams
0x2C      RAW12 line           Unpacked and dealt to the streams
0x2D      RAW14 line           Unpacked and dealt to the streams
FORMAT.DT Compressed line      Chunks to the tiles (reset value 0x30). Only a
                               long type other than 0x2B to 0x2D is taken as
                               compressed, and a short or RAW type keeps its
                               own use
other                          Dropped without an event, except that a long
                               packet with an odd WC is a length error
                               (section 2.3)
========= ==================== ===============================================

A compressed line's WC must be a non-zero multiple of 256 bytes (the same
number of 64-byte chunks for each slice). Any other WC is a length error and
the packet is dropped before any chunk is written.

2.5 Payload CRC
---------------

The payload CRC is computed over the WC bytes at 64 bits a cycle, with a tail
of 2, 4 or 6 bytes where WC is not a multiple of 8. A packet that is dropped
for its length is not checked. A mismatch is counted as a payload CRC error.
The line's pixels have already been delivered by then and are not withdrawn.

2.6 Trio alignment and skew
---------------------------

The trios' bursts of one packet may start at different times. Alignment
holds each trio at a word that starts a packet until all three trios are
there, and then reads the three elastic buffers together, one PPI word from
each, whenever all three hold a word. A word that arrives while alignment
searches for a packet start and is not a start is discarded.

Starts are matched by the time at which they came on the link. Each word
carries its arrival age, the number of core cycles since the core side saw
its buffer's write pointer step, so a start that waited in its buffer keeps
its place in time. The two-stage synchronizer places each arrival up to two
cycles from the time of its word-clock edge, so two arrivals can be measured
up to two cycles closer or further apart than they came. With ``EB_DEPTH`` =
*D* the window is 2(*D* - 3) + 1 core cycles. The limits that follow from it
are shown in the following table, in ns at ``core_clk`` = 850 MHz and in
words at 428.6 MHz.

=========================================== ================== ==================
Limit                                       *D* = 8            *D* = 24
=========================================== ================== ==================
Window                                      11 cycles          43 cycles
Tolerated skew, starts always matched       11.7 ns (5 words)  49.0 ns (21 words)
Starts never matched, apart more than       15.3 ns            52.9 ns
Loss-mark window                            9 cycles           41 cycles
Starts never taken by a loss mark, after    12.9 ns            50.6 ns
=========================================== ================== ==================

The tolerated skew is *D* - 3 words at 428.6 MHz, so that the leading trio's
buffer holds its words while the last trio's first word is awaited, and the
lockstep reads drain it at up to twice the write rate. At a slower word
clock the tolerated skew stays the same in ns and is fewer words (section
2.1), for example 2 words with the word clocks at 194 MHz. The windows count
on a word period of at least two core cycles, which the rated clocks give.
With ``core_clk`` slower than that, or in test mode, where every domain runs
on ``scan_clk``, packets can be lost and overflows counted on input that the
rated clocks receive whole.

Starts are matched in groups. A group opens when alignment searches and a
trio shows a start at its head. It opens with the start that came first
among those shown. Another trio's start joins the group when it came no more
than one window after the group's earliest start and no more than one window
before its latest start. A start that joins is held at its head, and the
packet is read when all three trios hold their starts. A start that came
earlier than that is discarded, as it belongs to a packet before the group.

A trio loses its place in the group, and the group fails, in the following
cases:

* It shows a word that came after the window, or it has no word to show
  once the window has passed.
* It shows a loss mark that came within the window, so its start in the
  window may have been lost.
* Its held start is flushed by its reset, or its elastic buffer and
  read-ahead are full behind the start (``EB_DEPTH`` + 1 words after it) and
  the word right behind the start is not a start. No tolerated skew reaches
  this.

A loss mark is a word that is not a start and follows lost words of its
packet. It is the trio's first word after a core reset or after its own
reset, or a word that carries the overflow flag. A flagged word at a head
when the search begins is not a loss mark, because it ended the packet just
read. When no group is open, a loss mark opens a failed group. Its window
ends one loss-mark window after the mark, because the lost start came at
least one word before the mark, and it takes the other trios' starts of the
lost packet.

A group also fails when the receiver is disabled while it is open. A
disabled receiver still matches starts in groups in this way, and every
group fails. The starts of a failed group are discarded, both those held and
those that join later, until every trio has joined or lost its place, and
the group then closes. A start or loss mark that a trio shows after its
place is settled is held, and the first of them opens the next group when
the group closes.

A failed group costs only its own packet. A packet is received whole when
all of the following hold:

* Its first words on the three trios come within the tolerated skew of each
  other.
* Every word of it is written to the elastic buffers (sections 2.7 and 7),
  and the receiver is enabled while it is read.
* Its first words come more than 12.9 ns (at a depth of 8) after every loss
  mark that came before them.
* The packet before it is received whole, or its own first words come more
  than the never-matched limit (15.3 ns at a depth of 8) after the last of
  that packet's first words.

The last two conditions are the limits of the ports and of the synchronizers.
Within them a start can belong to the packet that was lost or to the next
one, so packets that follow a lost packet that closely can each cost the
next, until one comes outside them. Packets shorter than the tolerated skew
that follow each other within it are such a case. A packet within the limits
can be lost, and where two such packets have equal headers they can be read
as one, with the words of one on some trios and of the other on the rest.
No packet outside these limits is lost or read mixed.

A packet is aborted when any trio shows a packet start or an overflow inside
it, when a trio is reset, or when the receiver is disabled. An aborted line
is ended at once in every stream (section 5.4).

2.7 Elastic buffer
------------------

Each trio has an elastic buffer of ``EB_DEPTH`` words (8 to 24)
of 34 bits: the PPI word, a packet-start flag and an overflow flag. The
depth is set to 8, its least value (section 12.1). Its write and read
pointers count through 2 x ``EB_DEPTH`` states in a cyclic Gray
code that changes exactly one bit on every step, wrap included. For
``EB_DEPTH`` = *D* and *k* = ceil(log2(2 *D*)) the states are the reflected
Gray codes of the binary values 2^(*k*-1) - *D* to 2^(*k*-1) + *D* - 1. For
*D* = 8 these are the codes of 0 to 15, and for *D* = 12 the codes of 4 to 27. Each pointer is registered in Gray
form in its own domain before it crosses.

A word that arrives to a full buffer is lost, and the next word written
carries the overflow flag. Alignment counts an overflow and aborts the packet
when it reads that flag. A flag on a packet's first word is counted, and that
packet is received. The overflows that alignment has read wait in a count
and are reported one a cycle. Every word in the three buffers and
read-aheads can carry the flag, and a trio writes a flagged word only after
a lost one, so at most one in two word periods, which is slower than the
count drains. The count therefore never holds more than 3 x ``EB_DEPTH`` +
12 (84 at a depth of 24), and it has room for 4 x (``EB_DEPTH`` + 2), so no
overflow is lost at any depth.

3. RAW lines
============

RAW lines are unpacked as CSI-2 packs them, in groups of 8 pixels: 10 bytes
for RAW10 (4 pixels in 5 bytes, the low bits in the fifth), 12 bytes for
RAW12 (2 pixels in 3 bytes) and 14 bytes for RAW14 (4 pixels in 7 bytes).
Pixels are output right-aligned in 14 bits. Pixel pair *k* of a line, pixels
2 *k* and 2 *k* + 1, goes to stream *k* mod 4, so each group of 8 pixels gives
each stream one pair. Bytes left at the end of a line that do not fill a group
are discarded and counted as a length error. A line with no whole group
gives one pad pair of value 0 with ``px_ls`` and ``px_le`` in every stream,
and counts as a cut line in each tile.

The demux packs each stream's pairs two to a 64-bit word and writes them into
that stream's tile as RAW chunks of up to eight words. The tile outputs them
in order behind any compressed line still in its buffer, at one pair a
cycle.

4. Compressed lines
===================

4.1 Slices and chunks
---------------------

A compressed line of 4 *W* pixels is split into four vertical stripes of *W*
pixels (``FORMAT.BLOCKS`` + 1 blocks of 8 pixels, so *W* is 8 to 2,048).
Slice *s* decodes pixels *sW* to (*s* + 1) *W* - 1 of every line. The line's
payload is a whole number of 64-byte chunks, and chunk *k* belongs to slice
*k* mod 4. A slice's bitstream for the line is its chunks in order, each
read from byte 0, and each byte MSB first. Bits after the slice's last block
are padding and are ignored.

4.2 Blocks
----------

A block is eight pixels of one row of a stripe, four of each Bayer color, and
starts with a 7-bit header followed by eight residuals of *w* bits. The block
header is read MSB first as a 2-bit predictor and then a 5-bit width *w*.
Widths 0 to 15 are valid. A residual is a *w*-bit two's-complement value in
pixel order, and *w* = 0 means that all eight residuals are 0. A block is
7 + 8 *w* bits long and is not aligned to bytes. Blocks follow each other
without gaps across chunk boundaries.

The predictors are listed in the following table, with the same-color
neighbors *a* (left, *x* - 2), *b* (above, row *y* - 2) and *c* (above-left).

==== =========== =================================================================
Code Predictor   Prediction *P*
==== =========== =================================================================
0    Left        *a*
1    Above       *b*
2    Average     floor((*a* + *b*)/2)
3    Median edge min(*a*, *b*) if *c* >= max(*a*, *b*), max(*a*, *b*) if
                 *c* <= min(*a*, *b*), else *a* + *b* - *c*
==== =========== =================================================================

The pixel is *P* + *r* clipped to 0 and 2^depth - 1, with the depth of
``FORMAT.DEPTH`` (10, 12 or 14 bits) that the line took at its start
(section 6). The sum is formed wide enough that it
never wraps before the clip.

4.3 Edge rules
--------------

Neighbors outside the stripe or above the frame's first two rows do not
exist, and the predictor then changes as follows. Slices never use each
other's pixels.

======================== ====================================================
Pixel                    Prediction *P*
======================== ====================================================
*x* < 2 and *y* < 2      2^(depth - 1), whatever the block's predictor
*x* < 2 and *y* >= 2     *b*, whatever the block's predictor
*x* >= 2 and *y* < 2     *a*, whatever the block's predictor
otherwise                As coded in the block header
======================== ====================================================

Here *x* is the column within the stripe and *y* the number of compressed
lines since the last frame start or core reset, both from 0.

4.4 Errors in a line
--------------------

A block width of 16 or more is a width error as soon as the block header has
arrived, whether or not the rest of the block has. No pixel of that block is
output. The tile stops decoding the line, ends it at once (section 5.4),
discards the line's remaining chunks and starts again at the next line.

A tile starts a compressed line once two of its chunks, or its LE marker,
are in the buffer, so that the line's first blocks never wait for the second
chunk. A block is decoded only when all its bits have arrived, so a line whose data
ends early ends after its last whole block. Line-store words that a cut line
did not reach keep their old contents, so later rows of the same frame may
predict from stale pixels. The next frame decodes correctly.

5. Slice tile
=============

5.1 Chunk buffer and order queue
--------------------------------

Each tile holds eight chunk slots of eight 64-bit words in a 64 x 64 two-port
SRAM, and an order queue of 16 entries. An entry is either a chunk, which
holds the index of its last word, or a marker. Slots are filled and read in
ring order, so an entry carries no slot number. Markers need no slot, so line
and frame boundaries keep their order with the data even when every slot is
full. The markers are shown in the following table.

===== ========== ===========================================================
Code  Marker     Meaning
===== ========== ===========================================================
0     FS         Frame start: output ``px_fs``, restart the row count
1     FE         Frame end: output ``px_fe``
2     LS         Compressed line starts with the next chunk
3     LS_RAW     RAW line starts with the next chunk
4     LE         The line's data has ended
5     LE_CUT     The line was cut or a chunk dropped: end the line now
===== ========== ===========================================================

At a line start the demux writes LS or LS_RAW to every tile that has at least
two free entries, and reserves one of them for the line's end. A tile without
that room drops the whole line, counted as a drop. The demux writes LE or
LE_CUT into the reserved entry as soon as the line ends, is aborted, or loses
a chunk. It keeps a count of free slots and free entries for each tile, which
the tile returns by one pulse for each slot that it has read out and each
entry that it has taken. A chunk is started only if a slot is free and at
least four entries remain free after it and the reservation. A chunk that
finds no room is dropped and counted, the demux drops the rest of that
slice's line, and writes LE_CUT. FS and FE are written whenever one entry is
free beyond the reservation. A frame marker that finds no room is dropped and
counted as a drop.

A marker discards a chunk whose last word has not arrived, so a line that is
aborted in the middle of a chunk leaves no partial chunk behind.

Each tile queues the FORMAT.DEPTH and FORMAT.BLOCKS values in force when an LS
marker arrives, for up to eight lines. The demux holds two entries for every
line that it starts, so no more lines can wait.

Words are written to the SRAM in the cycle that they arrive. A chunk's entry
is written with its last word and counted one cycle later. The demux writes a
slot only while it is free and the tile reads it only after its chunk entry
is counted, so a read and a write never meet on one word.

5.2 Decoder
-----------

The bit parser keeps a window of the slice's bitstream. The block header loop
computes the next header's position *p* + 7 + 8 *w* and returns the next
block's width within two cycles. Every cycle the parser extracts two
residuals, and the predictor rebuilds one pixel in each of its two color
lanes. A block takes exactly four cycles. When no data is at hand the decoder
waits, and the stream shows ``px_valid`` low.

The window holds four chunk words with the head word in entry 0, and the
words behind a pop move down. The header is read from the first two words.
A loaded block's body is copied as it stands, 151 bits from bit 7 of the head
word, or from bit 39 when the header starts in the word's second half. Each
residual pair is taken at the position of its last bit, which stays below 62
because the copy moves up by 32 bits whenever a pair ends at bit 32 or later.

The predictor's loop is the left neighbor *a*, which is the lane's own result
of the previous cycle. Everything that does not depend on *a* is computed a
stage earlier: *b*, *c*, the residual *r*, *b* + *r* clipped, the comparison
of *b* with *c*, and the term *X*, which is (*b* + *r*) - *c* for median edge
or (*b* + *r*) + *r* for average. The loop is then two adds in parallel
(*a* + *r* and *a* + *X*) and the comparisons of *a* with *b* and *c*. They
select one of *a* + *r*, *b* + *r* and *a* + *X* (halved for average), with
its sign and whether it reaches the depth, and a single clip follows. The
lane's register of *b* holds *c* for the next pair.

5.3 Line store
--------------

Row *y* is kept in SRAM *y* mod 2, eight pixels of 14 bits to a word (bits
111 to 0, bits 127 to 112 written as 0). The above row *y* - 2 is in the same
SRAM, and word *k* of row *y* - 2 is read at least two cycles before it is
needed and before word *k* of row *y* overwrites it. Each block reads one word
and writes one word, so the single port has two of every four cycles free.
One register in front of both SRAMs holds the prefetched word until its block
takes it. A block's last pixel pair is written with the three pairs held
before it, in the cycle that the pair leaves the predictor, and the block
counts as in flight until the next cycle.

The prefetch reads word 0 of the next row while the last block of the current
row is decoded, and it counts words under the current line's block count.
When a line starts with a block count different from the line before it, the
prefetch is restarted at that line's start and reads word 0 of row *y* - 2
again. This holds after a FORMAT.BLOCKS change with no frame start and after
a core reset, where the first read is made under the reset value.

5.4 Line end
------------

The last pixel pair of a line carries ``px_le``. A compressed line ends after
``FORMAT.BLOCKS`` + 1 blocks, with the value that the line took at its start,
and any data left in the line's chunks is
discarded up to its LE marker. A RAW line ends with its last pair.

The chunks that a finished line leaves behind are dropped at one a cycle
without being read, so the next line is not held up by them. When the next
compressed line of the same frame has been received in full (its last PPI
word sampled on every trio) at least 100 ns before the line ahead ends in a
stream, its first pair leaves that stream at most 16 core cycles after the
last pair of the line ahead, however many chunks that line left.

A line whose data ends before its last block (LE or LE_CUT reached early, or a
width error) is ended at once: the tile outputs one pair of value 0 with
``px_le``, counts a cut line, and moves on. A cut line is therefore shorter
than configured, and it costs no more than that line, because the tile does
not spend the rest of the line's cycles on padding.

A RAW line that is aborted ends the same way. Its pairs up to the abort are
output, of which the last group's can be missing, and then one pad pair
carrying ``px_le``.

An LS with a line still open ends the open line as a cut line first. An FS
ends an open line the same way and then restarts the row count, so the next
compressed line is row 0.

5.5 Output stream
-----------------

Each stream *s* has ``px``\ *s*\ ``_data[27:0]`` (the even-column pixel in
[13:0], the odd-column pixel in [27:14]), ``px``\ *s*\ ``_valid`` and the
markers. ``px_ls`` and ``px_le`` are asserted with ``px_valid`` on a line's
first and last pair. ``px_fs`` and ``px_fe`` are single-cycle pulses with
``px_valid`` low, in order with the lines. The streams have no back-pressure,
and the four streams are not aligned with each other.

6. Configuration, status and interrupt
=======================================

The registers are on APB at ``pclk`` (200 MHz) and are specified in the
interface specification. Configuration crosses to ``core_clk`` by a
four-phase request and acknowledge handshake, and so do status events and
counter increments on their way back. Each event is counted exactly once.
An event delta is kept in an 8-bit saturating counter on the core side until
it is transferred, which takes about 25 ns, so no count is lost at any event
rate that the link can cause.

Configuration should be changed only while the receiver is disabled. A
change while enabled takes effect at a packet boundary. ENABLE, VC and DT are
taken at each packet header. Each tile takes FORMAT.DEPTH and FORMAT.BLOCKS
when the line's LS marker reaches it, a few core cycles after the line's
header, and holds them until the line ends, so every compressed line is
decoded whole under one depth and one block count in all four slices. A
change that reaches the core side between a line's header and its LS marker
applies to the line's decoding and not to its filter. The exception is
clearing CTRL.ENABLE, which aborts the packet in progress at once
(section 2.6).

7. Resets
=========

Each domain has its own reset input with asynchronous assertion and
synchronous release through a two-stage synchronizer: ``core_rst_n``,
``tw0_rst_n`` to ``tw2_rst_n`` and ``presetn``. All other flip-flops have a
synchronous reset or none. A domain in reset accepts no transfer at its
ports. Each side of a crossing learns that the other side is in reset from
that side's synchronized reset, through a synchronizer of its own. What a
reset of one domain alone does is shown in the following table.

============== =================================================================
Reset          Effect
============== =================================================================
``core_rst_n`` The core domain and all tiles return to reset, and every stream
               is idle with its outputs at 0. Each elastic buffer's read pointer
               steps, one state a cycle, up to the synchronized write pointer
               and discards the words it passes, and the write pointer is not
               cleared, so no word that was in a buffer is read afterwards.
               Stepping keeps the read pointer's Gray code single-step, and
               may go on for up to ``EB_DEPTH`` cycles after the release.
               While the trio side sees the core in reset, its words are
               discarded. After the release the core side
               takes its configuration again from the APB registers, and reads
               from the next packet start.
``tw``\ *n*    The trio's write pointer returns to zero, and its words are
``_rst_n``     discarded until the release. Until the core side's cleared read
               pointer has reached the trio side, the trio side takes the read
               pointer at zero. The core side holds that buffer's read pointer
               at zero while it sees the trio in reset, aborts the packet in
               progress and ends any open line as a cut line. Starts that the
               other trios hold are given up as section 2.6 says.
               The word clock may be stopped during the reset. The trio side then
               stays in reset until the clock runs, and the core side waits.
``presetn``    The registers, counters and interrupt return to their reset
               values. After the release the APB side sends its reset
               configuration, so the receiver is disabled. Events that occur
               while the APB side is in reset are not counted.
============== =================================================================

A domain's reset ends at the second rising edge of its clock after its reset
pin rises. The ports then behave as follows.

* ``apb_pready`` is 0 from the assertion of ``presetn`` until the APB side's
  reset ends, so a transfer whose access cycle meets the reset waits and is
  served after it. A transfer in the first ``pclk`` cycle after the reset
  ends is served normally.
* A trio accepts words from the third word-clock edge after its reset pin
  rises, the first at which its reset has ended, once its side sees the core
  out of reset. A packet with a word on that trio before that edge can be
  lost. When the trio's first word after the reset is not a start, it is a
  loss mark, and a packet whose first words come within 12.9 ns after it
  (at a depth of 8) can be lost as well (section 2.6).
* After a core reset, the trio sides write their first words at most 9.4 ns
  after ``core_rst_n`` rises, at the second word-clock edge after they see
  the core's reset end, and the core side stays disabled until its
  configuration has come back through the configuration handshake 17.4 ns
  after the rise (section 6). A packet is received in full when its first
  words come 24.6 ns or more after the rise at a depth of 8 (62.3 ns at a
  depth of 24) and it meets the conditions of section 2.6. A start written
  first after the reset can belong to a packet whose start on another trio
  came before it, and it is matched until the never-matched limit of
  section 2.6 has passed.
* The streams are idle during a core reset and stay idle until the first
  packet after it is decoded.

8. Test
=======

In scan shift (mode ``shift``) ``test_mode`` is 1 and every domain is clocked
by ``scan_clk`` (100 MHz) through a test clock mux at the root of its tree.
Reset synchronizer outputs follow their reset inputs directly while
``test_mode`` is 1. There are 16 scan chains, of at most 900 flip-flops each,
as shown in the following table. No chain crosses a domain, and reset
synchronizers are not on chains.

============= ============================== ===================================
Chains        Domain                         Ports
============= ============================== ===================================
0 to 7        ``core_clk``, two per tile     ``scan_in[2s+1:2s]`` for tile *s*
8 to 11       ``core_clk``, top level        ``scan_in[11:8]``
12 to 14      ``tw0`` to ``tw2``             ``scan_in[14:12]``
15            ``pclk``                       ``scan_in[15]``
============= ============================== ===================================

Clock gates are inferred in synthesis as ``ICGx1_ASAP7_75t_*`` cells whose
test enable is ``scan_en``.

The tester holds every reset pin (``core_rst_n``, ``tw0_rst_n`` to
``tw2_rst_n`` and ``presetn``) inactive at 1 through shift and capture, and
drives the functional clocks low. A reset, where a test needs one, is applied
before ``test_mode`` rises. The shift constraints hold the reset pins at 1 by
case analysis, so the bypass paths from the reset pins to the flip-flops
are not timed in ``shift``. The tester drives the other inputs and strobes
the outputs on ``scan_clk``, with 40% of the 10 ns period outside the block
on each side and a minimum delay of 0.

9. Clocking
===========

9.1 Clocks and modes
--------------------

The clocks are listed in the following table. The trio clocks and ``pclk``
are asynchronous to ``core_clk`` and to each other.

============ =============== ====== =========== ==============================
SDC clock    Port            Mode   Period (ns) Setup / hold uncertainty (ps)
============ =============== ====== =========== ==============================
``core_clk`` ``core_clk``    func   1.176       35 / 10
``tw0``      ``tw0_clk``     func   2.333       70 / 10
``tw1``      ``tw1_clk``     func   2.333       70 / 10
``tw2``      ``tw2_clk``     func   2.333       70 / 10
``pclk``     ``pclk``        func   5.000       150 / 10
``scan_clk`` ``scan_clk``    shift  10.000      150 / 10
============ =============== ====== =========== ==============================

In the tile, ``core_clk`` (func) and ``scan_clk`` (shift) are both defined
on the tile's ``core_clk`` port. In ``shift`` every domain runs on
``scan_clk`` through its test clock mux, ``test_mode`` is 1 and ``scan_en``
is left free, so shift and capture paths are both timed at 100 MHz.

Setup is judged late at SS (0.63 V, 100 C), and hold early at SS and at FF
(0.77 V, 0 C). Cells and nets are derated by 5% early and late. The SRAMs
have a typical Liberty view only and are derated by 10%. Common-path credit
is given only for the shared part of a launch and capture clock path.

9.2 Crossings
-------------

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of the
shorter of its two clocks' periods, which is 1.176 ns for every crossing here,
with its hold check removed. The crossings are the elastic buffers' Gray
pointers, the reset views of each side, and the configuration and event
handshakes between ``pclk`` and ``core_clk`` with their held data. A held
word is stable for at least two cycles of the receiving clock before the
synchronized request or acknowledge that qualifies it, so the bound of one
core period leaves the capture a full cycle of margin.

9.3 Clock trees
---------------

The clock trees are planned as shown in the following table.

============ ================================ ================ =============
Clock        Root                             Insertion at SS  Skew
============ ================================ ================ =============
``core_clk`` North edge, between trio 2 and   At most 350 ps   At most 80 ps
             stream 0                         before offsets   outside offsets
``tw0..2``   North edge, with each trio       At most 100 ps   At most 80 ps
``pclk``     West edge                        At most 250 ps   At most 80 ps
============ ================================ ================ =============

As built, the trio trees are 126.8 to 141.2 ps at SS in run 0052 (131 to
148 ps in 1.0), above their plan, because each starts at its test clock mux
and an SLVT root buffer. The PPI
ports are timed at the pin with these trees and meet setup and hold, so the
trio figure is a plan and not a limit.

The ``core_clk`` insertion is split between a trunk at the top, in the strip
above the tiles, and the tree inside a tile. Each test clock mux stands fixed
at its clock pin. One buffer beside the ``core_clk`` mux drives a chain of
buffers to each tile's clock pin, one stage for every 100 um, and the chains
of the nearer tiles get stages at the root until every tile is within one
such stage (13.5 ps at SS) of the farthest. The top's own registers hang on
the mux through root delay buffers that bring their latest to that of the
tiles' registers. The builder gives each clock gate a subtree of its own and
leaves the groups of registers on one driver up to 62 ps apart, so each
group whose latest register is 18 ps or more ahead of the top's latest gets
SLVT buffer stages ahead of its driver. The top's registers then lie within
about 20 ps of each other at SS.

Inside the tile the builder balances the clock gates' subtrees and the
ungated register tree coarsely, and their group means spread over 27 ps at
SS. After the tree is built, each group more than half a buffer stage (8 ps)
later than the mean of the groups takes its clock from the input of the
buffer that drives it, where that makes it at least 4 ps earlier without
making the latest group later. Every clock buffer, clock gate and mux cell
is SLVT.

The split of the latest ``core_clk`` sink's arrival at SS, without derates,
on the routed and extracted layouts of both levels read flat, is given in the
following table. The tile's tree is the arrival at its latest register less
the earliest arrival at the loads of its clock pin. The figures of 1.1 come
from ``scripts/insertion_split.tcl``, and those of 1.0 and of run 0050 from
the same split in run 0051.

====================================== ============== ============== ==============
Part                                   1.0 (run 0046) 1.1 (run 0050) 1.1 (run 0052)
====================================== ============== ============== ==============
Port to the trunk's root buffer        51.9 ps        52.3 ps        51.5 ps
Trunk to the far tile's clock pin      100.4 ps       102.1 ps       88.3 ps
Tile tree to its latest register       170.0 ps       190.8 ps       184.3 ps
Latest sink                            322.3 ps       345.2 ps       324.2 ps
====================================== ============== ============== ==============

The trunk's stages of 100 um took 13.8 ps off the far tile's pin. The tile's
tree stays 14.3 ps longer than 1.0's, since its latest groups sit behind the
builder's delay buffers, so 1.1's insertion is 1.9 ps above 1.0's.

9.4 Scheduled offsets
---------------------

Scheduled offsets stay within +/-120 ps and are listed in one committed skew
schedule, which the clock-tree step applies and the skew check reads. A late
offset is made by delay cells on a leaf net. An early offset is made by
connecting the clock pin to a node higher in the same tree, since a delay
cell can only make a pin later. A delay cell's delay at FF is about 0.57 of
its delay at SS, so the schedule gives each offset's intended value at SS and
at FF, and the skew check removes the value of the corner that it checks.

Offsets may go only on loop registers and SRAM clock pins, never on a
register of a port path. Each SRAM clock pin is taken off its leaf net before clock-tree
synthesis and connected afterwards to a higher node of the same tree, about
85 ps ahead of the register leaves at SS and at least 45 ps ahead at FF. This
covers the SRAMs' 50 ps hold requirement plus the 10 ps hold uncertainty
without hold buffers, costs the write and address paths 85 ps, and gives the
read paths the same. A delayed capture clock is a new hold path at FF and in
shift, and the offsets' delay cells carry OCV with no common-path credit.
Scan chains are ordered so that each chain stays within one offset group
wherever it can.

The loops close without offsets, so the schedule holds the SRAM clock pins
alone. The worst slack of each loop on the tile's sign-off layout of release
1.1 (run 0052) is shown in the following table (``make measure-loops``). The
header loop's two stages are each well inside the period, so the next width
is ready two cycles after its header, as required, without moving either
stage's clock.

================== ========= ============ =========== ============ ===========
Loop               Registers Setup at SS  Hold at SS  Setup at FF  Hold at FF
================== ========= ============ =========== ============ ===========
Header             26        +335.2 ps    +35.9 ps    +694.9 ps    +12.3 ps
Predictor, lane 0  14        +309.9 ps    +68.2 ps    +700.8 ps    +30.8 ps
Predictor, lane 1  14        +290.7 ps    +68.5 ps    +697.9 ps    +30.6 ps
================== ========= ============ =========== ============ ===========

10. Floorplan
=============

The die is a rectangle of 2.5:1 with its long side north. Its size follows
from 53% utilization, taken as the flat figure: standard cells of both levels
plus the SRAMs, over the top's core area. The plan's estimate of 300 x 120 um
grew with the cell count to 324.0 x 129.6 um in release 1.0 (run 0045). The
smaller units of 1.1 brought it to 303.75 x 121.50 um (run 0052), and the
larger tile of 1.3 gives 306.45 x 122.58 um (run 0055). Each is sized for
the top's routed cells, which are 1.14 times its scan netlist's. The top's
own logic fills a west region of 41.7 um under the PPI pins,
beside the APB and test pins on the west edge. The four tiles stand in a row
under their own streams' pins, each sized from its own cells at 65%
utilization of its rows (runs 0003 and 0012). The ``core_clk`` and
``core_rst_n`` pins follow trio 2 in the pin order but stand 60% of the way
across the first tile, and stream 0 takes the east 40% of that tile, which
shortens the trunk from the ``core_clk`` root to the far tile by about
50 um. A strip of 18.9 um along the north edge above the tiles holds the
output registers, the chunk bus and the ``core_clk`` trunk.

Each tile has all its signal pins and its clock pin on its north edge, facing
the strip. Its two line-store SRAMs stand upright with their pin edges facing
a central decoder column, and the chunk SRAM sits at the column's north end,
where the chunk bus enters. The predictor and header loops sit in the column
between the three SRAMs. Macros are placed on the manufacturing grid and flush
with a row edge.

The SRAMs are listed in the following table. Every signal pin is on M4 at the
macro's west edge.

===================== ====== ============ ==================== =================
Macro                 Count  Size (um)    Clock-to-out, setup, Power assumed
                                          hold (ps)
===================== ====== ============ ==================== =================
``fakeregfile_64x64`` 4      8.36 x 28.0  218, 50, 50          2 mW each
``fakeram_256x128``   8      16.72 x 84.0 218, 50, 50          3 mW each
===================== ====== ============ ==================== =================

11. Power
=========

The grid has M1 and M2 rails and M5 and M6 straps, with M7 straps as the
tiles' block pins. Each SRAM's supply rows are M4 at 5 ohm/um, so each SRAM
gets M5 straps of its own on a 1.08 um pitch, with one supply pair astride
its centre line. The top adds M8 and M9 straps over the whole die, and its
M9 straps are the block's supply pins. Signals use M1 to M7 at the top and M1
to M6 in the tiles. The power estimate is 32 mW in the SRAMs and about 50 mW
in logic and clocks at TT. The static IR-drop limit of 3% per rail (21 mV at
0.70 V) is shared as 2% at the top and 1% in the tile, because the drops of
the two levels add.

12. Sizes and margins
=====================

12.1 Size
---------

Instances are counted by ``make area-report`` as placed, after detailed
placement and before clock-tree synthesis, with tie cells and without taps,
fill and SRAMs. Sign-off counts the final layouts, so its count adds the
clock-tree, hold and ECO buffers. The plan estimated 16,000 placed instances
at the top and 8,000 a tile, 48,000 in all. The sizes as built are given in
the following table, for release 1.0 (run 0047) and for release 1.1 (run
0052), each with its largest units by synthesized area.

======= ============= ============= ====================================================
Level   1.0 placed    1.1 placed    Largest units in 1.1 (synthesis, um2 a copy)
======= ============= ============= ====================================================
Tile    11,529 cells  6,193 cells   bit parser 348.4, predictor lanes 203.2, line store
        1,518.2 um2   939.1 um2     135.6, chunk buffer 85.9
Top     18,218 cells  13,139 cells  elastic buffers 387.7, demux slices 270.5, APB
        2,752.2 um2   2,175.0 um2   registers 270.4, header checks 144.4
Design  64,334 cells  37,911 cells  four tiles and the top
        8,824.9 um2   5,931.3 um2
======= ============= ============= ====================================================

Release 1.0 is 34% over the estimate of 48,000, and 1.1 is 21% under it. The
final layouts of 1.0 hold 12,446 cells a tile and 21,718 at the top in
sign-off's count (71,502 in all, run 0046), and those of 1.1 hold 7,358 a
tile and 16,431 at the top (45,863 in all, run 0052), with the clock-tree,
hold and ECO buffers. ``EB_DEPTH`` moves the total by about 180
cells a word and stays at its least value of 8. No logic is added to reach
a size.

12.2 Predictor loop
-------------------

The loop's logic must fit in 750 ps at SS. The rest of the 1,176 ps covers
the flip-flop's clock-to-output and setup (about 120 ps), the uncertainty
(35 ps), OCV (about 40 ps) and a margin for wires and placement. The sum
*a* + *X* spans -32,768 to 65,532 at depth 14 and needs 17 bits, while
*a* + *r* and *b* + *r* span -16,384 to 32,766 and need 16. A narrower sum
wraps and clips to the wrong rail.

12.3 Chunk buffer
-----------------

With uniform content and the link at full rate, a slice's backlog peaks at
*C* (1 - *C*/24) chunks for *C* chunks a slice per line, which is 6 to 7 chunks
at *C* = 12. The formula leaves out the chunk being parsed and the padding
chunks that a slice holds until its line ends, so at about 3 bits per pixel
the peak reaches all eight slots. Eight slots are therefore the least that
serves. The sensor's rate control must keep
the backlog within eight chunks, and lines must start at least *W*/2 cycles
apart. At 7 bits per pixel or more the link ensures both by itself.

12.4 Elastic buffer
-------------------

The tolerated trio skew is about two thirds of ``EB_DEPTH`` in words, because
the leading trio's buffer fills at the write rate while alignment waits, and
the lockstep reads then drain it at up to twice that rate. A two-word
read-ahead for each trio frees the leading buffer early. Measured on the link
alone, 5 words (11.7 ns) pass at a depth of 8 and 9 words at a depth of 12.

12.5 Throughput
---------------

The throughput figure is printed by the testbench's workload run as
``FIGURE pixels_per_cycle``. The workload sends compressed lines only, of
8,192 pixels at the link's full rate, with every block's width at most 5 (at
most 5.875 bits per pixel, so the link's 12.1 bits per cycle for each slice
stay ahead of the tile), and lines at least 1,024 cycles apart. For each line
the figure sums, over the four streams, the stream's pixels divided by the
cycles from its first to its last pixel pair inclusive, and the least value
over the run's lines is printed. The requirement is 8.0.

12.6 Area budget
----------------

Each unit's area follows from what it must do each cycle. The budgets of
the largest units are given in the following table as synthesized
standard-cell area of one copy (of all four for the demux slices), with
1.0's and 1.1's figures (runs 0047 and 0048). A scan flop is 0.3645 um2 after the scan swap and 0.2916 um2 as
mapped, and flops make about 40% of the placed area.

===================== ======= ====== ====== ====================================================
Unit                  1.0 um2 Budget 1.1    What sets the area
===================== ======= ====== ====== ====================================================
Bit parser            646.0   360    348.4  A 7-bit header at one of 64 offsets and one pair of
                                            at most 30 bits each cycle. 1.0 aligned 192 bits to
                                            127 by the 6-bit offset, shifted the 120-bit body by
                                            2w a cycle and read three 64-bit items by head
                                            index, about 2,000 multiplexer bits and 660 select
                                            buffers. The body is now kept as loaded and each pair
                                            taken at its end bit, so 466 flops (268 in the
                                            window, 151 in the body) and one 61-bit pair shifter
                                            remain
Predictor lanes (2)   346.8   210    203.2  Each cycle two adds in the loop, two ahead of it,
                                            three compares, one select and one clip a lane. 1.0
                                            had five 18-bit adders, four clips and five 14-bit
                                            compares a lane, and the depth limits came in as 45
                                            port bits that synthesis could not fold
Line store            192.2   140    135.6  A pixel pair a cycle and one 112-bit word written
                                            and read every four cycles. 1.0 kept four 112-bit
                                            words (474 flops), where the packed pairs, one
                                            prefetched word and the above word serve
Chunk buffer          147.4   90     85.9   One chunk word or marker in and one SRAM read a
                                            cycle. 1.0 staged every word in a 64-bit register
                                            ahead of the SRAM, which doubled the top's strip
                                            register, and kept a slot number in each queue entry
Elastic buffer        150.9   135    129.2  Eight words of 34 bits (272 flops) that cannot
                                            shrink at ``EB_DEPTH`` 8. 1.0 read them through a
                                            binary 8:1 multiplexer and copied its read-ahead
                                            between entries
Demux slices (4)      353.5   280    270.5  The 64-bit port register and the held RAW pair of
                                            each tile. 1.0 held every RAW pair twice and kept a
                                            chunk count and pair state in each writer. Tile 0
                                            also holds a 64-bit data skid, which only a core
                                            clock below about 600 MHz fills (verification
                                            plan section 5.2), so a later release can drop it
APB registers         314.3   315    270.4  One read or write a cycle and at most one delta word
                                            a transfer, with eleven 16-bit saturating counters.
                                            The pclk copy of the delta word stays, because the
                                            crossing's scheme registers the held word on the
                                            APB side before any logic reads it, and 1.1 keeps
                                            1.0's form of the register block
Header check          83.5    55     48.1   26 header bits compared across trios and one CRC-16
                                            a trio. 1.0 kept both copies, a stored CRC and a
                                            result header (87 flops) and a 32-bit multiplexer
                                            ahead of its CRC tree
RAW unpack            236.9   145    137.9  One group of eight pixels a cycle from a 10-word
                                            window, by a shift of 0 to 3 words and a map of
                                            three formats. 1.0 rebuilt a left-aligned buffer
                                            every beat through chains of word multiplexers
Link gearbox          174.8   120    115.3  One 64-bit beat a cycle from five unit positions.
                                            1.0 rebuilt the buffer each beat, as the unpack did
Payload CRC           160.6   105    99.5   One CRC-16 over 64 bits a cycle. 1.0 had four data
                                            trees (16 to 64 bits) and four state matrices,
                                            though only a packet's last beat is short
===================== ======= ====== ====== ====================================================

Synthesis maps for area under the real period with one choice-based pass,
which the slack of 1.0 allowed. On 1.0's RTL it took the placed cells from
8,824.9 to 8,145.7 um2 over the design, and the rest of 1.1's recovery is in
the RTL. The APB registers keep 1.0's RTL, and their figure for 1.1 is the
mapping's alone.
