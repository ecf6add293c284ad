.. ----------------------------------------------------------------------------
.. 0051-clock-closure.rst  Clock-tree and repair closure trials for 1.1
.. ----------------------------------------------------------------------------

==========================================
0051 Clock-tree and repair trials for 1.1
==========================================

Runs 0049 and 0050 left the tile's hold at FF 2.3 ps short on five chain
links from ``scan_in[0]``, the tile's routed setup slack at +25.4 ps, the
latest ``core_clk`` sink at 345.2 ps (1.0: 322.3 ps) and the skew at 58.2 ps
at SS (1.0: 41.8 ps). These trials read the causes on the layouts of run
0050 and tried each fix at the clock-tree step, on the placement of run
0050, before the full pass of run 0052. The tile trial ran to routing and
views at 8 threads, and its routed tile gives the figures of run 0052 shown
in section 3. The top trials ran the tree step at 4 threads on run 0050's
placement and tile views.

1. Where the insertion went
===========================

The arrival of the latest sink at SS without derates, on the routed and
extracted layouts of both levels (flat, as ``make measure`` reads them),
splits as follows.

====================================== =============== ===============
Part                                   1.0 (run 0046)  1.1 (run 0050)
====================================== =============== ===============
Port to the trunk's root buffer        51.9 ps         52.3 ps
Trunk chain to the far tile            100.4 ps        102.1 ps
Tile tree to its latest register       170.0 ps        190.8 ps
Latest sink (tile 3)                   322.3 ps        345.2 ps
Root delay buffers of the top's tree   4               6
====================================== =============== ===============

The die is narrower, but the trunk is as long, since the far tile's clock pin
lies 199 um from the root in both. The growth is in the tile's tree, and the
top's root delays follow it, because they bring the top's registers to the
tiles' latest flop. At the tile's tree step the register groups, one for each
clock gate and one for the ungated tree, had means from 193.5 to 220.2 ps at
SS. The latest were the bit parser's four stream-register gates behind three
of the builder's delay buffers and a leaf, and the ungated tree behind a
chain of seven delay buffers came next at 212 ps. In the tile alone the
registers spread from 174.5 to 210.6 ps after routing (1.0: 169.7 to
195.2 ps).

2. Tile clock groups
====================

After the tree is built, the latest group takes its clock from the input of
the buffer that drives it, which skips one stage, and keeps the move only
where it comes out at least 4 ps earlier without making the latest group
later. Three rules for which groups to try were run on the same placement.

================================= ======= ============= ============ ==========
Groups tried                      Moved   Register skew Latest       Hold
                                          at SS         register     buffers
================================= ======= ============= ============ ==========
None (run 0050)                   0       32.1 ps       224.4 ps     392
All more than 16 ps over the      7, 3    33.7 ps       222.6 ps     694
earliest, three rounds at once    and 16
Over the earliest by 16 ps, one   19      32.6 ps       218.8 ps     681
at a time
Over the mean by 8 ps, one at a   9       22.9 ps       214.7 ps     681
time (kept)
================================= ======= ============= ============ ==========

Moving several gates at once onto a leaf's input net loaded that net, so the
chunk buffer's gates came out 15 ps later than before. A limit taken from
the earliest group moved the chunk buffer's sixteen gates one by one, and
each move slowed the gates left on the sibling leaves, so the latest did not
fall. With half a stage above the mean, the bit parser's stream, header and
state gates and two line-store gates moved (212.8 to 215.4 ps, then 187.7 to
200.2 ps). The three trials repaired hold with the margin of 10 ps of
section 3 and run 0050 with 5 ps. Skew and latest are the tree step's
figures after repair.

3. Tile repair margins
======================

The flow repaired hold at global routing with its margin of 5 ps, and the
five failing links of run 0050 came out at -1.8 ps after detailed routing
and extraction (-2.3 ps at sign-off). Their capture registers are on the
ungated tree, whose second level took 38.6 ps at FF on its routed wires. The
worst setup path, from the parser's window count through the refill select
into its stream registers, had +58.7 ps after the tree and +23.3 ps at global
routing, and it lost the rest on two weak cells on wide nets (an OR3x1 with
110 ps into 15.5 fF and an AO21x1 with 103 ps behind a BUFx6f with 43 loads),
while its launch register sat on the late ungated tree 39 ps after its
capture register. The tile now repairs with 10 ps of hold margin and 30 ps of
setup margin over the global route's estimate.

The routed tile (``6_final_clock.rpt``) compares with run 0050 as follows.

=============================== ================ ================
Figure                          0050             0051 / 0052
=============================== ================ ================
Register insertion at SS        174.5 to 210.6   176.1 to 205.4
Register skew at SS / FF        36.1 / 34.8 ps   29.3 / 30.2 ps
Setup slack at SS               +25.4 ps         +41.4 ps
Hold slack at FF                -1.8 ps          +4.7 ps
Hold buffers                    413 (2.89%)      759 (5.16%)
Standard-cell area              1,043.2 um2      1,073.0 um2
=============================== ================ ================

Sign-off's slack check on this tile passes at every corner in both modes
(setup +41.4 ps, hold +4.7 ps at FF, ``signoff run --only slack``). The worst
setup path now starts at the window count (ungated tree, 219.6 ps) and ends
at a header register (175.1 ps), so 44.5 ps of its period still goes to the
two groups' distance. The ungated tree was within half a stage of the mean at
the tree step and was not moved.

4. Top trunk
============

Each tile's chain had one stage for every 65 um, so the far tile's 199 um got
four stages of 45 um, and the chains were balanced to within 20 ps. On run
0050's placement and tile views the tree step gave the following tile clock
pin arrivals at SS (``4_top_clock.rpt``).

=========================== ======== ======== ======== ======== ============
Trunk                       Tile 0   Tile 1   Tile 2   Tile 3   Top mean
=========================== ======== ======== ======== ======== ============
65 um, 20 ps (run 0050)     135.5    143.1    141.7    151.5    331.9
65 um, 13.5 ps              149.6    143.3    142.0    151.5    331.9
100 um, 13.5 ps (kept)      122.7    129.4    122.1    135.4    318.1
=========================== ======== ======== ======== ======== ============

A BUFx12f drives 100 um of M5 and the next buffer in less time than two
stages of 50 um take, so the far tile's pin came 16.1 ps earlier. The
tolerance of one root stage (13.5 ps) adds a stage to a nearer chain only
where it cannot pass the farthest. A routed trial of this trunk with the old
tile was stopped in detailed routing to free the threads for run 0052, after
its global routing had passed without overflow.

5. Flat hold
============

The flat hold of +0.1 ps in run 0050 was inside the tiles, not at their
boundary. The ten worst flat hold paths at FF in func are scan chain links
inside each tile (``body[37]`` into ``write_word[0]``, ``queue_entry[14]``
into ``queue_tail[3]``, +0.1 to +0.5 ps), which the tile repaired with 5 ps
over the global route. The worst path across the boundary had +3.0 ps
(``data_inverse[20]`` of tile 2 into the output stage). The chain links are
held there by the tile's own hold repair, which now has a margin of 10 ps.
