First pass of the top
=====================

Run 18 carried ``binner-base`` from the floorplan of runs/top-routability.rst (16g) through the clock
tree, an unrepaired global route and detailed routing to a GDS with ``DIRTY_ROUTE=1``, so that the
misses of a whole sign-off could be counted by class. The partitions were those of run 17, which
pass their own sign-off. Run 19 took ``binner-strip`` to global route.

Clock tree and routing
----------------------

The tree put the top's 6,729 ``clk`` registers at 588 to 668 ps (80 ps of skew) and its 136
``ring_clk`` registers at 325 to 332 ps. The stage added 940 um2 of cells (3,903 to 4,846 um2), of
which the clock buffers are 94 um2 (615 cells) and the repair buffers 828 um2 (3,669 to 11,772
cells, most of them for hold), and the global route after it left 34% of the die over capacity,
where the same placement without the tree had read 7%. The tree stage's database holds 6,533 hold
buffers, most of them in chains of about five; the chains end at the ring node (332 pins), at the
broadcast registers that take the setup partition's packet (276), at the record queues that take the
bin partitions' records (254), at the AXI master (127) and at the staging macros' pins (150). The
boundary registers are clocked 100 ps or more after the partitions' own registers, so the hold
buffers at the top, and the balance of the partitions' clock pins that calls for them, are the
first thing to look at after the floorplan. The detailed router gave up after its first pass::

   [WARNING DRT-9910] 190238 violations are left after 0 rounds; this layout does not close.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ns)
     - Worst hold at FF (ps)
   * - placement
     - +48
     - 0
     -
   * - clock tree
     - -449
     - -37.1
     - +1
   * - global route (unrepaired)
     - -776
     - -350
     - -280
   * - final
     - -364
     - -39.6
     - -92

Sign-off
--------

``signoff run signoff/binner.toml`` on the final layout. Every check ran; the misses fall into
four classes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Class
   * - lock, placement, grid, size, design, equiv, rtl, bench, coverage, macros, mutants
     - pass
     -
   * - routing
     - 1,992 of 29,533 signal nets open, spacing and cut shorts on M2 to V6
     - routing (the overflow)
   * - lvs
     - 166 shorts and 1,849 opens, traced to the cells' pins
     - routing
   * - drc
     - 19 of 22 items fail on 123 of the die's 612 windows, all spacing and width rules of M2 to
       M7 (``M4.S.2`` 2,241 markers, ``M5.S.2`` 1,464, ``M6.S.2`` 710 and 16 more rules)
     - routing
   * - parasitics, slack, clocks, electrical, sdc, constrained, exceptions, corners, power, ir
     - did not run: the extraction of the broken layout wrote a net with no connections
       (``STA-1670 ... SS.spef line 390110, syntax error``, net ``_2430_``, whose pins its wires do
       not reach)
     - routing
   * - structure
     - 13 constant outputs not listed (``axi_awlen``, ``axi_awsize``, ``axi_awburst``)
     - configuration, since mended
   * - crossings
     - 175 crossings in func and 177 in shift without an entry (the register handshake of the
       ring node, its held data, the core reset into the ring domain, and the resets in shift mode)
     - configuration, since mended
   * - gatesim
     - ``short_batches`` from random start 3 on the final netlist: after a ring move the first
       burst came at line 0 of the new ring where the testbench expected line 2. The RTL and the
       synthesized netlist pass the same start.
     - testbench, since mended: the burst address rose 15 cycles after a RING_SIZE write took
       effect, so it was line 0 of the resized ring as the interface document states, and the
       scoreboard knew only of RING_BASE writes. With the mended scoreboard the final netlist
       passes gatesim (22 of 22).
   * - record
     - no row, as for any failing run
     -

The structure and crossings entries were added to ``signoff/binner.toml`` and a partial run
(``--only structure,crossings``) passes both on the same layout.

Flat timing
-----------

``make flat-timing-binner-base`` timed the final netlists of all levels flat, with the top's own
SPEF and each partition's at its instances, one corner a session. The SPEF of every level
annotated every loaded net. Inside the partitions the figures agree with their own runs; the
misses are in the top and on its boundary paths, which nothing repaired after the global route.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup (ps)
     - Failing setup endpoints
     - Worst hold (ps)
     - Failing hold endpoints
   * - func, SS
     - -265.3
     - 413
     - -142.4
     - 245
   * - func, FF
     - +82.6
     - 0
     - -92.3
     - 697
   * - shift, SS
     - +5,523
     - 0
     - -142.4
     - 925
   * - shift, FF
     - +6,358
     - 0
     - -92.3
     - 1,348

.. list-table:: Worst slack by level, func (ps)
   :header-rows: 1

   * - Level
     - Own final, setup SS / hold FF
     - Flat inside, setup SS / hold FF
     - Flat across its pins, setup SS / hold FF
   * - top
     - -364 / -92
     - -265.3 / -92.3
     - -180.8 / -79.2
   * - ``u_bin0`` to ``u_bin3``
     - +14 / +9
     - +29.2 / +9.4
     - -109.7 to +74.1 / -79.2 to -32.0
   * - ``u_setup``
     - +2 / +10
     - +16.8 / +10.2
     - -180.8 / -57.7

The worst hold paths run from a bin partition's record register into the top's record queue
(``u_bin1/u_merge.record_data[5]`` to ``u_merge.g_queue[1].u_queue.arrival_data[5]``, -79 ps at
FF): the partitions' clock pins hang on buffers chosen before repair, and the hold repair of the
global route stage did not run.

Strip revision
--------------

Run 19 stopped on overflow after its global route: 40% of the die over capacity, up to 1,758% near
(39.9, 23.9) um. Of the 20,000 markers that the report holds, 2,645 lie in C1 and 1,667 in C2, which
the strip narrows to 7.83 and 7.94 um, so neither channel is free of overflow. The floorplan check
compares its pins with the base revision's and finds the west, south and north pins identical and
the east pins in order; it failed once, when the staging macros moved with C2 and took the AXI
ports along.

Not run
-------

The strip revision's detailed route and the top's hand-off views are not run. The scan flush of
all 23 pin pairs on the top's final netlist, with the partitions' final netlists under it, passed
(``23 passed, 0 failed``, 3,493 cycles, 74 s).

A probe of ``top_axi_master`` alone found that a burst can still be issued in the cycle of a ring
restart: the address then presented is the old ring's line, not marked stale, and takes line 0 and
a credit of the new ring, against the interface document. No bench run aims at that cycle.
