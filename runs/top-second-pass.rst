Second pass of the top
======================

Run 18 left the top 34% over capacity after its clock tree and 190,238 router violations after
detailed routing (runs/top-first-pass.rst). The runs below found three causes in the clock tree,
measured where the remaining overflow came from, and changed the layer plan of the partitions so
that the top routes over them on M6. The exploratory runs were made on copies of the flow in a
scratch folder, on the synthesized netlist of run 18, and only the changes that were kept are in
the flow. Overflow figures are the global router's own share of the die that asks for more than
detailed routing can fill (GRT-9012), or the count of overflowing gcells where it gives no share.

Clock tree
----------

The partitions' feed buffers stood at the partitions' pins and were fed from the tree's first
levels, so those levels drove some 200 um of wire each. The top's registers came out 80 ps later
than the partitions had been aimed at (register mean 526.6 ps when the feeds were chosen, 609.4 ps
once they were built). Hold repair then padded every path out of a partition.

Aiming them again showed two more faults. A partition's boundary registers sit early in its own
tree: the setup partition's view gives 161 ps to its earliest register and 283 ps to its latest,
and the top had aimed at the latest. And the triangle ports, whose nets meet only partition pins,
had port buffers that the placer could put nowhere near the ports, so with the gap west of the
setup partition empty of rows they were placed in C1 and the nets ran round the partition::

   -787.30 ps  tri_data[0] -> u_setup     (clock tree stage, run 20d)
     1   60.62  485.65   89.00 1004.54 ^ tri_data[0] (in)
     1   60.79  498.72  574.25 1578.80 ^ hold8750/Y (BUFx2_ASAP7_75t_R)

The clock tree script now feeds each partition from a buffer beside its source (the latest tree
buffer, or the clock port, that reaches the target), with a repeater every 100 um, and adds delay
buffers at the pin until hold at FF out of the partition is within 15 ps of hold into it. Ports that
meet only partition pins get no buffer, and the gap has rows for the triangle inputs' hold cells.
The top's hold repair may use the delay cells HB1 to HB4.

.. list-table:: Clock tree stage on run 18's placement
   :header-rows: 1

   * - Run
     - Change
     - WNS / TNS at SS
     - Hold at FF
     - Hold cells
     - Area (um2)
     - Over capacity after it
   * - 18
     - none
     - -449 ps / -37.1 ns
     - +1 ps
     - 6,533
     - 4,846
     - 34%
   * - 20a
     - partitions left on the port's net for the tree builder to balance
     - -497 ps / -36.3 ns
     - +7 ps
     - 4,282
     - 4,534
     - 24%
   * - 20b
     - feeds beside their sources, aimed at the latest register, delay cells
     - -347 ps / -23.3 ns
     - +10 ps
     - 3,113
     - 4,410
     - 25%
   * - 20c
     - 20b with the delay buffers set by boundary hold
     - -241 ps / -12.9 ns
     - +6 ps
     - 2,538
     - 4,373
     - 24%
   * - 20d
     - 20c without port buffers on partition-only nets
     - -787 ps / -34.3 ns
     - +10 ps
     - 2,838
     - 4,247
     - 14%
   * - 20e
     - 20d with rows in the triangle gap (the flow since)
     - +1 ps / 0
     - +10 ps
     - 2,439
     - 4,313
     - 14%

In 20a the tree builder left the partitions on the port's net, 334 ps after the port at FF.

Where the overflow came from
----------------------------

With the clock tree mended, 14% of the die was still over capacity after the tree and 8% at
placement. The worst gcell was in the south strip at the west end of the staging macros (205.2,
10.3 um), where the macros' 286 signal pins face 3.2 um of rows under ``u_bin3``. Counting nets
across lines through the strip gave 272 to 369 nets at every cut from x = 60 to 215 um, against
some 350 usable horizontal tracks in a 10 um strip. Runs 21a to 21k were global routes of the
placement, one change at a time. Removing cells from the netlist only estimates what moving that
logic out of the top would give.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against run 20e
     - At placement
     - After the tree
   * - 20e
     - none
     - 8%
     - 14%
   * - 21a
     - the header's 5,103 cells removed (1,195 um2)
     - 6%
     - 11% (run 18's tree)
   * - 21b
     - staging macros in the middle channel east of C2
     - 14%
     -
   * - 21c
     - staging macros at the strip's east end, no rows above them
     - 11%
     -
   * - 21d
     - staging macros in place, no rows above them
     - 8%
     -
   * - 21e
     - staging macros at the strip's west end, AXI ports east of them
     - 32%
     -
   * - 21f
     - 21b with the top's logic held in the strip and C2's south half
     - 13%
     -
   * - 21g
     - 21f without the header's cells
     - 8%
     -
   * - 21h
     - without the header's cells and the record queues' entries (1,953 um2)
     - 1%
     -
   * - 21i
     - record queues of ``u_bin0`` and ``u_bin1`` in the middle channel
     - 9%
     -
   * - 21j
     - record queues of four entries (entries 4 to 7 removed, 379 um2)
     - 7%
     - 10%
   * - 21k
     - 21j without the header's cells
     - 3%
     - 7%

The benches were run with queues of four entries: the workload run kept 1000 triangles per 1,000
cycles in both phases. With 64 ID slots in the header in place of 128 it fell to 877.6 in batches of
64, so the slots stay. No change to the top's logic or its macros' places brought the top near a
clean route, so the top needs more tracks than its channels hold.

M6 over the partitions
----------------------

With the M6 blockage taken out of the bin partition's abstract (its M6 straps stay, as supply pins),
the top's global route after the tree gave 1,051 markers and no overflow warning (run 22a). A band
of M6 blocked across the middle of each bin partition gave 7% (22b), and M6 blocked over the banks
alone 5% (22c). The bin partition itself routed on M2 to M5 stopped at 2,294 violations, all at its
banks' pin edges (22d), and at 1,783 with an outline 8.3 um wider (22e)::

   [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

With M6 kept over its banks and 3 um beside their pin edges (1 um above and below), it routes with
no violations (22f). The setup partition does the same over its FIFO macros (22g).

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - M6 for the partition's signals
     - Router violations
     - WNS / hold
   * - 17
     - bin_partition
     - all of it
     - 0
     - +14 / +9 ps
   * - 22d
     - bin_partition
     - none
     - 2,294
     -
   * - 22e
     - bin_partition, 150.282 um wide
     - none
     - 1,783
     -
   * - 22f
     - bin_partition
     - over the banks and beside their pin edges
     - 0
     - +13 / +10 ps
   * - 22g
     - setup_partition-base
     - over the FIFO and beside its pin edges
     - 0
     - +3 / +11 ps

The partitions now block M6 outside those boxes with routing blockages made in the grid stage, and
their abstracts block M6 only in the boxes. Both pass a whole sign-off with the change
(``SIGNOFF PASS``, bin_partition and setup_partition-base). With both partitions so, the top's
global route after the tree gave 6% (run 22h), the worst gcells again under the staging macros'
pins. The staging gate hung on a leaf of the tree, so the macros were clocked 80 ps after the
packer's registers and every input took about 130 ps of hold cells at FF, some 800 cells in the
3.2 um of rows above the pins::

     2   15.35   99.29   52.95  335.48 ^ u_staging.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                 99.69    3.83  339.31 ^ u_staging.g_wide.u_low/clk (sram_1r1w_64x64_wide)
                         59.97  389.10   library hold time

The gate is now fed like a partition, so that the macros' clock pins stand 60 ps ahead of the
register mean at SS. The global route after the tree then gave 394 markers and no overflow warning
(run 22i, +18 ps, +1 ps hold). Moving the staging macros 59 um west, under ``u_bin2``'s east end and
C2, where the banks leave M6 open above them, made it worse (9%, run 22j) and was not kept.

Top runs
--------

Runs 23 to 27 took ``binner-base`` through the whole flow with ``DIRTY_ROUTE=1``, each from its
floorplan, on the partitions that pass their sign-off (run 26 is the probe below). The global route's repair does not run where
it overflows, so the route-stage figures are unrepaired.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Clock tree WNS / hold
     - Overflowing gcells
     - Router violations
   * - 23
     - M6 over the partitions, staging gate fed at 60 ps ahead
     - +18 / +1 ps
     - 381
     - 3,867
   * - 24
     - gate through a buffer of its own, port buffers on partition pins after hold repair, M8
       every 10.8 um, bottom row under the AXI ports cut
     - +18 / +10 ps
     - 1,361
     - 5,674
   * - 25
     - AXI ports 53 um west of the staging macros (50 um further west)
     - +21 / +1 ps
     - 1,046
     - 3,452
   * - 25b
     - 25 with the ports 25 um further west in place of 50
     - +33 / +1 ps
     - 2,986
     - 4,307
   * - 27
     - 25 with the top row under the north ports cut
     - +4 / +1 ps
     - 1,228
     - 3,450

A whole sign-off of run 23's layout ran every check: the extraction now reads the route. It found
the staging gate's enable 101 ps short, 33 ports without a buffer, the scan enable's slew at the
header's gates 0.71 ns at SS (no repair ran after the global route), 8.9% of VSS dropped on the
bottom row under the AXI ports and 1.9% of VDD in C1 and C2, and the router's violations; run 24
carries the fixes of all but the last. A whole sign-off of run 25 then passed the VSS drop and found
VDD at 1.53% in the top row under the north ports, which run 27 cuts like the bottom one. Letting the
repair of the global route run on run 25's 1,046 overflowing gcells inserted 28,023 buffers in
25,530 nets before it was stopped, so a dirty route still skips it.

Where the router's violations are
---------------------------------

Of run 25's 3,411 violations in the router's report, 3,100 lie at the partitions' pin edges, M4
spacing and M5 shorts against the partitions' blockages (``inst:u_bin2`` and the like)::

   violation type: Metal Spacing
     srcs: net:net2166 inst:u_bin2
     bbox = (44.9280, 10.9320) - (45.0120, 11.0760) on Layer M4

The abstracts block M1 to M5 up to the partitions' edges, with a notch as deep as each pin. With
the blockages of M1 to M5 taken 0.3 um in from every edge of both abstracts (run 26, a probe only,
since the partitions' own wires near their edges were not kept out of that band), the same flow
left 159 violations. A band that the partitions keep clear along their pin edges is therefore what
the top's route needs next. A first version, M3 and M5 blocked in a 0.3 um band of the partitions
and M4 between their pins, broke the partitions' own pin access (831 and 1,224 violations, all on
the pins, ``Metal Spacing`` against the band at 36 nm and ``Short`` on M3 at every pin's via) and
was not kept.

Sign-off and flat timing of run 27
----------------------------------

``signoff run signoff/binner.toml`` on run 27's layout ran every check, twice: once as built, and
once rebuilt by the flow of the last commit, with the partitions' GDS merged without time stamps and
judged again by their own runs. The second run passes lock, placement, grid, size, structure,
design, equivalence, parasitics, corners, crossings, bench, RTL, macros, exceptions, clocks,
constrained, power, SDC, coverage, gate-level simulation, mutants and levels, and its verdict is
``SIGNOFF FAIL`` on record alone, with the rest of the misses on the pending list:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -149 ps at SS (68 endpoints, the record merge's compare, which no repair reached after
       the global route), an AXI output 18 ps late (``axi_awaddr[31]``, 2 endpoints), hold -36 ps at
       FF on scan-in paths between record queue entries (184 endpoints)
   * - electrical
     - slew of ``scan_en`` at the header's gates, 0.53 ns at SS against 0.32 ns (186 pins)
   * - ir
     - VDD 1.53% at the clock root buffer in C1, VSS 1.72% at a partition feed buffer in C1,
       against 1.5%; VSS on the bottom row, 8.9% in run 23, now passes
   * - routing
     - the router's violations
   * - lvs
     - 54 shorts; no open, where run 18 had 1,849
   * - drc
     - 8 of 11 rules: V6 spacing 26,344 markers (the rail stacks' V6 arrays under the M7 straps, 34
       nm apart against 45), V1 corner spacing 58, V4 14, V5 7 and M5 to M7 spacing 20, of the
       route and of the staging macros' M5 straps at their pins' edge
   * - levels
     - failed once: the bin partition's GDS had been merged again after its own sign-off judged it,
       with a new time stamp; passes since the merge writes none
   * - record
     - a failing run writes no figures, so runs/signoff.csv holds no row of the top

``make flat-timing-binner-base`` timed every level's final netlist and SPEF flat, one mode and corner
a session. Across the levels' pins every path now meets timing, where run 18 missed by 181 ps of
setup and 79 ps of hold; the misses are the top's own.

.. list-table:: Flat timing of run 27 (ps)
   :header-rows: 1

   * - Mode and corner
     - Worst setup
     - Worst hold
     - Worst setup across the pins
     - Worst hold across the pins
   * - func, SS
     - -169.7
     - -14.6
     - +32.6
     - +57.0
   * - func, FF
     - +172.2
     - -35.3
     -
     - +21.1
   * - shift, SS
     - +4,478
     - -14.6
     -
     -
   * - shift, FF
     - +6,047
     - -35.3
     -
     -

The scan flush of all 23 pin pairs on the final netlists passed (``23 passed, 0 failed``).

Run 29
------

The GDS merge now writes no time stamps, so that a partition's GDS stays the one its sign-off
judged, and both partitions' whole sign-offs were run again on their new files (``SIGNOFF PASS``).
Run 29 gave the rail stacks' V6 arrays a 78 nm pitch against the V6 spacing markers. The stacks then
kept fewer cuts, and the placement came out otherwise. Its whole sign-off, stopped before DRC, read
3.8% of VDD and 2.6% of VSS dropped at a tree buffer in the south strip, setup -287 ps (290
endpoints), hold -12 ps, 116 shorts and one open net in LVS (``u_header._00566_``, whose wire does
not reach a flop's pin), and no slew miss. The pitch was taken back, and the flow builds run 27's
layout again (the same 1,228 overflowing gcells and 3,450 router violations); the V6 markers stay
open until the grid gets straps that keep the cuts.

Strip revision
--------------

Run 28 took ``binner-strip`` through global route with run 27's flow: 4,456 overflowing gcells,
216 of the congestion report's markers in C1 and 545 in C2, which the strip narrows to 7.83 and
7.94 um, so C1 and C2 are still not free of overflow. Its pins compare equal to the base revision's
(west, south and north identical, east in order). Run 30, with run 29's flow, left 4,105
overflowing gcells, 74 markers in C1 and 553 in C2, with the same pins.
