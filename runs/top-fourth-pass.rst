Fourth pass of the top
======================

Run 36 met the base top's sign-off by 13 ps with the record merge's word registers clocked 50 to
60 ps late, and the strip top missed setup by 99 ps, hold by 17 ps, clock slew, static drop and four
M5 spacing markers. This pass took each class to its cause, changed the RTL of the merge and the
header, and rebuilt both tops (runs 37 and 38). The probes (runs 37a to 37l) were made on copies of
the build in a scratch folder, on the same partitions. WNS and hold are the flow's own figures on
extracted wires after the named stage, and sign-off figures are marked as such.

Logic and wire
--------------

Both long paths were timed again on their routed netlists with no wire parasitics, which leaves the
cells' own delay with pin loads only:

.. list-table::
   :header-rows: 1

   * - Path (run 36, SS)
     - Clock to D, routed
     - Without wires
     - Logic share
   * - base: ``u_merge.g_queue[1].u_queue.head_key[7]`` to ``u_merge.merge_word[61]``
     - 862 ps
     - 568 ps
     - 66%
   * - strip: ``u_header.beat[0]`` to ``u_header.bank_id[70]``
     - 946 ps
     - 571 ps
     - 60%

Logic dominates both, so the compare moved a stage earlier rather than the queues moving together.
The merge's compare of the four head keys (about 390 ps) fed the 4:1 select of a 64-bit word spread
over the four queues and the word register's clock gate. Now each queue presents the entry behind its
read pointer, a register stage holds the fired word's queue, and the output is a two-word buffer
(binner microarchitecture, section Merge). The header's bank read went through the last-beat compare,
``length_pop`` and the window adder before its 128-slot read; now the next batch's first window and
the held or stepped window are read side by side and ``length_pop`` only picks between them. The
record interface and its credits are unchanged. The change was reviewed against the specification by
an engineer who had no part in it (binner design review, row M1).

DRC below the partitions
------------------------

The strip's four M5.S.2 markers stood 38 nm below the bin partitions' south edges::

   M5.S.2 212.544 95.219 212.568 95.219
   M5.S.2 143.664 9.923 143.688 9.923

The bin partition's grid leaves M5 23 nm past its south boundary (its GDS has twelve such shapes,
0.12 um wide, at x = 12.09 + 5.4 n um). The abstract blocks M5 down to that edge, and the router kept
the LEF's end-of-line spacing to a wide blockage (24 nm), where the deck holds every tip 40 nm from
any shape. The abstract's blockage edges on or beyond the boundary now reach out by the end-to-end
spacing less the end-of-line spacing (16 nm on M4 and M5). The same partitions and pins stand in the
base top. Its run 36 DRC read 123 of its 612 windows, and each window's GDS clip carries the whole
die's extent, so which of them held these pins could not be told from the files; the fix applies to
both revisions. The whole sign-offs of runs 37 and 38 each read 123 of the die's 612 windows, with
the sign-off's default draw as in run 36, and none holds an M5.S.2 marker; windows not drawn were
not read.

Static drop
-----------

The strip's misses stood at rail ends in the channels, 3.9 and 4.1 um from the nearest stack of
their net::

   drop/VDD : 1.8823 % (at most 1.5), 13.2 mV at hold10566 (32.697, 59.13)
   drop/VSS : 2.2864 % (at most 1.5), 16 mV at load_slew2405 (188.838, 86.94)

At the regular 5.4 um pitch a 7.8 um channel holds two straps of one net and one of the other: C1
has VDD only at 36.45 um and C2 VSS only at 184.95 um, and the three partition clock feed buffers
and five hold cells sat at C1's far end. A strap of the lone net is now added in each channel that
needs one, at least 2 um from the partitions' edges. On run 36's netlist the strip dropped 1.27% and
1.19% (run 37c).

Placing those straps beside the partitions' edges (run 37a) took the strip's global route from 696
overflowing tracks to 22,792: the first routes overflowed alike (127,566 and 131,406 tracks), and only
the iterations that follow diverged, so the top's global route converges or not on small changes.
Runs 37b to 37e give the spread.

Clock slew and the tree
-----------------------

Eight of the strip header's register clock pins took 61.5 ps at TT from one BUFx4 leaf on 15 sinks. A
tree built for 40 ps at SS (runs 37f, 37i) was 60 ps deeper (register mean 551 ps against 437 ps),
which every port budget paid for. The top's leaves now take BUFx8 at least, with the 50 ps target;
clock slew at TT in runs 37 and 38 is given below. The merge word gate's delay buffers are gone.

Hold after routing
------------------

The strip's hold misses were scan-in paths between record queue entries, whose gated trees had moved
90 ps apart in routing against 30 ps of margin at the clock tree::

   hold/func/FF : -0.01747 ns (at least 0), u_merge.g_queue[0].u_queue.g_entry[0].stored[2]/QN
     to u_merge.g_queue[0].u_queue.g_entry[6].stored[2]/SI

The top's chains now keep flops of one clock gate together within 10 um of a band, and a stage after
detailed routing (``9_eco``) repairs hold at FF with 8 ps in hand on the routed database, with every
other cell locked, reroutes the touched nets and stops on any router violation. On the new netlist's
base top it found 154 endpoints down to -11.4 ps, added 896 cells and routed clean (run 37g, +8 ps);
in run 37 it added 218 cells (+4 to +17 ps).

Placement of the strip
----------------------

With the larger header the strip's C1 was 84% and the south strip's west end 94% full at placement,
and the global route overflowed by 7,054 tracks. The header and broadcast region now reaches along the
south strip until they fill 70% of it (81.7 um in the strip, unchanged in the base). A placement
density of 0.8 in place of 0.9 (run 37h) cleared the base's global route (44 tracks) but left it
53 ps short in the header, and in the strip it pushed header cells into the triangle gap west of the
setup partition, whose wires then overflowed M6 over the partition by 7,993 tracks; it was not kept.
The middle channel west of C2 has no rows because the packet to ``u_bin1`` and ``u_bin3`` fills its
tracks; cells there would sit in that bus's way, and were not tried.

Results
-------

Both tops were judged by one ``make signoff`` from a clean checkout of commit ``5520b5f``, which
rebuilt every level byte for byte the same as runs 37 and 38 and passed all five configurations and
every own check in 1 h 2 min (runs/release-1.0-signoff.txt). Sign-off figures below are from that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36 base
     - Run 37 base
     - Run 36 strip
     - Run 38 strip
   * - setup at SS (sign-off)
     - +13.2 ps
     - +19.3 ps
     - -99.0 ps
     - +16.5 ps
   * - hold at FF (sign-off)
     - +10.1 ps
     - +16.2 ps
     - -17.5 ps
     - +6.5 ps
   * - merge word, worst setup (sign-off)
     - +34.6 ps
     - +68.3 ps
     - -46.2 ps
     - +21.7 ps
   * - header bank ID, worst setup (sign-off)
     - +81.1 ps
     - +77.7 ps
     - -99.0 ps
     - +16.5 ps
   * - clock slew at TT
     - within 60 ps
     - 26.6 ps
     - 61.5 ps
     - 41.7 ps
   * - static drop, VDD / VSS
     - 0.98% / 1.31%
     - 0.98% / 1.12%
     - 1.88% / 2.29%
     - 1.34% / 0.98%
   * - M5.S.2 markers
     - none read
     - none
     - 4
     - none
   * - whole sign-off
     - PASS (29 checks)
     - PASS (29 checks)
     - FAIL
     - PASS (29 checks)

Stability: run 37l is run 37 without the channel straps, a change that touches no timing. Its merge
word path reads +87.5 ps against run 37's +68.3 ps, and the header's bank ID +81.9 ps against
+77.7 ps (sign-off's timing of each layout), tens of picoseconds where runs 34 and 31r had differed
by about 240.

Not done
--------

The strip's global route still overflows C1 (426 gcells, all of them with free tracks, against the
adjusted capacity) and C2 (6); it routes with no violation. The reset terms in the header's reads
change ``bank_id`` only in reset, which no port sees; changes that remove them are listed as
unseen in binner verification, section Mutants, and the terms stay.
