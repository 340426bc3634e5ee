Primitive binner specification
==============================

The primitive binner sorts the triangles of one geometry front end into 64x64-pixel bins. The
screen region is 2048x2048 pixels, so 32 x 32 = 1,024 bins. Triangles arrive in batches of up to
64, and every bin keeps a 64-bit mask with one bit for each triangle of the batch. When a batch
closes, the non-empty masks are coded into records and written to a ring buffer in memory over
AXI4. The block is built in the ASAP7 PDK for 1.06 GHz at the slow corner (SS, 0.63 V, 100 C).
The GPU has two geometry front ends, and so two binners, from the same implementation.

The function seen at the ports, the memory formats and the register map are in the binner
interface document. The split between the levels and their internal interfaces are in the binner
microarchitecture document.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Estimate (cells)
     - Planned cells
     - Macros
   * - top
     - ``binner``
     - 1
     - 10,000 of its own
     - about 16,100 of its own
     - 2 x ``sram_1r1w_64x64_wide`` (record staging)
   * - setup partition
     - ``setup_partition``
     - ``u_setup``
     - 20,000
     - about 13,100
     - 2 x ``sram_1r1w_64x64`` (triangle FIFO)
   * - bin partition
     - ``bin_partition``
     - ``u_bin0`` to ``u_bin3``
     - 24,000 each
     - 24,000 each
     - 4 x ``sram_1r1w_128x64_mask`` (banks)

Both partitions are hardened and placed in the top as macros. The bin partition's parameter
``BINS_PER_CYCLE`` (4 or 8) sets how many bins its tester tests in a cycle. It is set once, as the
module's default, from the cell count of the first synthesis, and the top overrides no parameter
of a partition. It is 4.

The estimates are the size targets, 126,000 cells in all. Synthesis of the frozen RTL (commit
``7b19970``) gives 24,636 cells for a bin partition, 13,138 for the setup partition and 16,065 for
the top's own logic (``synth_cells`` in runs/signoff.csv). The planned counts follow synthesis where
it stays off an estimate, and total about 125,200 cells, with 20 macros.

The top is over its estimate because it holds the primitive IDs of 128 triangles in flops, 2,048
of them behind 128 clock gates. Its only memories are the two staging macros. The setup partition
is under its estimate because it needs fewer and narrower products than a direct evaluation of the
edge functions would. Its doubled area is minus the sum of the three edge constants and takes no
product of its own, and each start value is taken at global column 0, so it adds only B x ymin
(19 x 5 bits) to the edge's constant. Six 18x18 products remain. By area the setup partition is
nearer its estimate. Its placed cells and taps (2,242 um2, Floorplan) are 86% of the 2,600 um2
that the estimate gives at the planned 0.13 um2 a cell, while its count is 66%, because full adders
and flops make up about a third of its cells.

The ``cells`` value in each level's locked sign-off limits (bin partition 48,000, setup partition
40,000, top 20,000) is a ceiling, not a size target. It is twice the estimate, because synthesis
settings alone move a count by about half, and the sign-off fails a synthesized netlist of more
than 1.5 times that value.

Data flow
---------

Triangles enter the setup partition on its west edge. After the triangle FIFO, the setup pipeline
culls, forms the bounding box in bins and the three edge functions, and sends a 262-bit packet that
the top broadcasts to the four bin partitions. Bin partition p owns every fourth bin column
(c mod 4 = p). Its tester walks the box one bin row at a time and tests up to four of the row's
eight bins in a cycle. Hits pass a crossbar into four bank queues and set the triangle's bit in one
of four SRAM banks. Each bank holds 64 bins for two batches, so one batch fills while the previous
one is read. When a batch closes, four coders read the banks, code the masks into records, and a
partition merge sends them south in bin order. The top merges the four partitions' streams in bin
order, puts the batch header in front, packs 128-bit beats into a staging FIFO, and the AXI write
master writes whole 256-byte lines. The command processor returns ring space in lines on the
sideband.

Throughput
----------

A triangle whose box spans one bin row and covers at most four bins of every partition's share
makes at most one write in every bank, so each partition takes one such triangle a cycle. Other
triangles take one cycle per row of their box in the tester, or two where the row's share is wider
than four bins, and each partition retires up to four bin writes a cycle. A batch's banks are read
in at most 64 cycles while the next batch fills, provided the record path is not held up. The goal
locked for sign-off is at least 1,000 triangles per 1,000 cycles on the testbench's sustained
workload. The record path takes one record word a cycle, so one triangle a cycle holds only up to
57 record words in a batch of 64, and one-row boxes with 64 record words in every batch of 64 give
899.0, the floor (Binner interface, section Throughput).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Uncertainty setup / hold
     - Logic
   * - core
     - ``clk``
     - 0.943 ns
     - 10 ns
     - 30 / 8 ps
     - everything but the ring node's ring side
   * - ring
     - ``ring_clk``
     - 5.0 ns
     - 10 ns
     - 150 / 150 ps
     - ring node

The clocks are asynchronous. The only crossings are inside the ring node: the register request
into the core and the acknowledge back, a four-phase handshake with held data behind synchronizer
wrappers, the core's reset state into the ring domain, and the two resets. No partition sees
``ring_clk``. Timing is signed off at SS, 0.63 V, 100 C with 5% on-chip variation for setup and
hold, and at FF for hold.

Both resets are active low and asynchronous at the pins, and each is synchronized in its own
domain. Every register uses the synchronized reset synchronously, so that every register can be
a scan flop (ASAP7's scan flops have no reset). Reset behaviour and minimum lengths are in the
interface document.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - as above
   * - ``shift``
     - 1
     - both at 100 MHz

Scan is full mux-D scan on both clocks. The bin partition has 4 chains, the setup partition 4 and
the top 2 on ``clk`` and 1 on ``ring_clk``, 23 chains in all, each with its own pin pair. Clock
gates are ICG cells behind the ``clock_gate`` wrapper with their test enable on ``scan_en``, so
that clocks are forced on only while shifting and capture uses the functional enables. They gate
the SRAM clocks and wide registers (packet queues, tester accumulators, ID slots).

Partition timing budgets
------------------------

Partition pins are registered on both sides, so every boundary path runs from a register in one
level to a register in the other. Of the 943 ps period, each partition keeps 30% (283 ps) for its
side of the path and the top gets 40% (377 ps) for wire and repeaters. A partition's input and
output delays are therefore 660 ps. 377 ps covers about 200 um of buffered M4 or M6, which is
more than the longest top route (the packet from C1 to ``u_bin1`` and ``u_bin3`` through the
middle channel and C2, about 150 um).

Clock trees
-----------

Each level builds its own tree of ``clk``, and the top also of ``ring_clk``. At the top the
partitions' clock pins and the staging memories' gate are taken off the register tree, and each gets
a feed of its own: a buffer beside the latest tree buffer (or the clock port) that is early enough,
a repeater every 100 um toward the pin, and delay buffers at the pin. A partition's pin is aimed at
the mean arrival at the top's registers less the partition's insertion delay (``max_clock_tree_path``
at SS in its timing view). Delay buffers are then added until hold at FF on the paths out of the
partition is within 15 ps of hold on the paths into it, because a partition's boundary registers
sit early in its own tree (its ``min_clock_tree_path``). The top's tree takes no buffer smaller than
BUFx8, because a BUFx4 leaf had left the clock slew at some of the header's registers over the limit
at TT, and a tree built for a tighter slew was 60 ps deeper (runs 37f and 37i), which every port
budget pays for (Fourth pass of the top, section Clock slew and the tree). The staging memories'
clock pins are aimed 60 ps ahead of the register mean at SS, since their inputs need 60 ps of hold
at FF. The top's hold repair may use the delay cells HB1 to HB4, which the platform otherwise keeps
out.

The record merge's word registers are clocked with the rest of the tree. Their select now follows
the compare by a register stage (binner microarchitecture, section Merge), so they need none of the
useful skew that delay buffers once gave them. The top's timing is repaired at its clock tree
stage, with 100 ps of setup and 10 ps of hold in hand, and again on the routed and extracted layout
in the ECO stage, with 5 ps of setup and 15 ps of hold in hand. Hold was once padded by 30 ps at the
tree stage, which put about 7,000 hold cells into the top's rows (runs 39 and 40); the routed repair
now mends what routing costs. In the strip the tree's trunk takes BUFx12 only and its root stands
beside the clock pin, because its narrower channels had made the builder lay a trunk of BUFx8 on legs
of 150 to 300 um, 50 ps later at the record queues' gates than the base's.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Count
     - Planned outline
   * - ``sram_1r1w_128x64_mask``
     - bin banks, two clocks, bit mask
     - 16
     - 24 x 22.6 um, write pins west, read pins east
   * - ``sram_1r1w_64x64``
     - triangle FIFO
     - 2
     - 16.5 x 16.5 um, write pins west, read pins east
   * - ``sram_1r1w_64x64_wide``
     - record staging
     - 2
     - 40 x 6.8 um, pins north

The PDK has none of these memories. The two 64x64 shapes are one memory with two aspect ratios,
so that the staging copies fit the 10 um south strip. One generator in the project writes their
LEF, Liberty for SS, TT and FF, GDS abstract and behavioural model, with timing scaled from the
PDK's single-port 128x64 abstract (218 ps clock to data, 50 ps setup and hold, typical only).
Every figure that rests on these views is an estimate. Read data is registered in a flop right
after the macro. For static IR each 128x64 draws 1.4 mW and each 64x64 0.8 mW.

Floorplan
---------

Utilization is the standard-cell area (taps included, fill and decaps left out) plus the macro
area, over the core area, which is the die. The targets size the outlines for die cost, so
utilization is measured at the end of placement, on the placed database (``6_place``), before
clock tree and hold buffers are added. The project's own check (``make DESIGN-targets``) holds it
within half a point of the target and reports the routed figure of the final layout beside it
without judging it.

The plan's outlines assumed 0.13 um2 a cell after scan. The first placements measured the areas
below, and the outlines are sized from them. The figures are from the placement runs in
runs/runs.rst (run 7).

.. list-table::
   :header-rows: 1

   * - Region
     - Cells and taps
     - Macros
     - Base outline
     - Strip outline
     - Utilization
   * - bin partition (x4)
     - 3,987 um2
     - 4 x 543.8 = 2,175 um2
     - 141.966 x 77.22 um
     - same
     - 56.2%
   * - setup partition
     - 2,242 um2
     - 2 x 272.2 = 544 um2
     - 33.642 x 162.54 um
     - 30.618 x 162.54 um
     - 51.0% / 55.9%
   * - top
     - 4,027 um2
     - 2 x 270.1 = 540 um2
     - channels and south strip
     -
     -
   * - die
     -
     -
     - 338.634 x 172.53 um (1.96:1)
     - 331.83 x 172.53 um (1.92:1)
     -

The bin partition needs (3,987 + 2,175) / 0.56 = 11,004 um2 of core. At 286 rows (77.22 um) that
is 2,629 sites (141.966 um), 10,963 um2, for 56.2%. The setup partition is as tall as the two bin
rows and the middle channel, 2 x 286 + 30 = 602 rows (162.54 um). For 51% it needs
(2,242 + 544) / 0.51 = 5,463 um2, so 623 sites (33.642 um), and for 56% in the strip 4,975 um2,
so 567 sites (30.618 um).

::

   north: clk, ring_clk, resets, scan (over C1)
   +-+-------+----+-------------+----+-------------+
   | |       |    |   u_bin0    |    |   u_bin1    |
   |g|u_setup| C1 +-------------+ C2 +-------------+  east: cp_*, ring_in_*,
   |a|       |    |   middle channel (both columns)|  ring_out_* (south end)
   |p|       |    +-------------+    +-------------+
   | |       |    |   u_bin2    |    |   u_bin3    |
   +-+-------+----+-------------+----+-------------+
   | header | south strip (10 um): packer, AXI master | staging | merge, ring  |
   +-----------------------------------------------------------------------------+
   south: axi_* (x = 104 to 151 um)       west: tri_* facing u_setup's pins

The die's width is 20 (west gap) + 623 (setup) + 185 (C1) + 2,629 + 185 (C2) + 2,629 = 6,271
sites, or 338.634 um, and its height 37 (south strip) + 286 + 30 (middle channel) + 286 = 639 rows,
or 172.53 um. A block keeps its pins on the 48 nm step of the M4 and M5 tracks from its origin, so
each block's origin is rounded to that step in y and to 432 nm (the step that is also on the site
grid) in x, each down from the channel before it, so that no channel grows:

.. list-table::
   :header-rows: 1

   * - Block
     - Origin, base (um)
     - Origin, strip (um)
   * - ``u_setup``
     - 1.296, 9.984
     - 0.432, 9.984 (1.296, 9.984 before release 1.3)
   * - ``u_bin0``, ``u_bin2``
     - 44.928, 95.28 and 9.984
     - 40.176, 95.28 and 9.984
   * - ``u_bin1``, ``u_bin3``
     - 196.56, 95.28 and 9.984
     - 189.648, 95.28 and 9.984
   * - staging macros
     - 204.336 and 246.24, 0
     - the same

Every gap of the top is within the 10 um channel limit: C1 is 9.99 um and C2 9.666 um (9.126 and
7.506 um in the strip since release 1.3, 8.262 and 7.506 um before), the middle channel 8.076 um and the south strip 9.984 um, which holds the
6.75 um staging macros east of C2 with 3.234 um between their pins and the bin partitions. The
1.296 um gap west of the setup partition holds the wires from the triangle ports to the setup
partition's pins, which face them at the same heights, because a port cannot be placed on an edge
that a block covers. Its rows take the hold cells of those inputs. In the strip since release 1.3
the gap is 0.432 um and has no rows, and those cells stand in C1 and the south strip (130 in run
45).

Data flows west to east and then south. The triangle pins sit on the setup partition's west edge.
The middle channel west of C2 has no rows and carries only the packet to ``u_bin1`` and ``u_bin3``.
The top's header logic and the broadcast are placed west, in C1 and the south strip under the setup
partition and the west end of ``u_bin2``, and the rest of the top's logic east of them, so that only
the header's ID beats cross the south strip. The staging macros stand east of C2, beside the
record merge, and the AXI ports 53 um west of them (x = 104 to 151 um), under the AXI master. The
bottom row under the AXI ports and the top row under the north pins have no cells, because the
pins' M5 shapes on the die's edge keep those rows' rails from their vias.
The packet leaves its east edge into C1, reaches ``u_bin0`` and ``u_bin2`` on their west edges, and
reaches ``u_bin1`` and ``u_bin3`` through the middle channel and C2, or in the strip since release
1.3 over the west partitions on M6. Records leave each bin partition
on its south edge, and the north row's records cross the middle channel and the south row on M7.
Inside a bin partition the tester is on the west side, the banks stand at the north and south
edges with write pins toward the crossbar and read pins toward the coders, and the record merge
is at the south-east corner. The clock, reset and scan pins stand on the north edge where C1 of
both revisions overlaps.

A partition's signal pins are on M4 on its west and east edges and on M5 on its south edge. The
setup partition takes triangles on its west edge, sends the packet and takes its clock, reset and
scan on its east edge, and on its south edge sends the primitive IDs to the header and takes the
cull settings from the registers. A bin partition takes the packet, its clock, reset, scan and
partition index on its west edge and sends records on its south edge.

Partitions route on M1 to M6, with signal pins on M4 and M5 and supply pins on M6. A partition routes
signals on M6 only over its memories and within 3 um of their pin edges (1 um above and below them),
where the memories' pins need it, and its M6 straps run every 2.7 um. The top routes signals on M2
to M7, and its grid has M1 rails, M7 straps and an M8 and M9 mesh (section Power). Over a partition
it has M7 and the partition's M6 between the straps and outside the memories' boxes, which the
partitions' abstracts leave open. Each blocked
layer of an abstract carries its minimum width as design rule width, so the top keeps minimum
spacing from the blockage between a partition's pins. With M7 alone
over the partitions, every horizontal top net had to run in a channel or the south strip, and the
top did not route (runs/top-routability.rst, runs/top-second-pass.rst). All four bin partitions are
placed R0.

Strip revision
--------------

The second stepping cedes an east strip to the neighbouring tile buffer. The east edge moves in
over the full height by 2% of the base width, rounded up to the 0.054 um site grid: 2% of 6,271
sites is 125.42, so the cut is 126 sites (6.804 um) and the strip die is 331.83 um wide. The setup
partition narrows by 56 sites (3.024 um, 51.0% to 55.9% utilization), C1 narrows to 8.262 um and C2
to 7.506 um, the bin partitions move west with their layout unchanged, and the south strip loses its
east 6.804 um. Split evenly (150 sites each, 7.83 and 7.938 um once the origins were rounded), C1's
global route overflowed by 426 gcells and C2's by 6, because C1 carries the header logic besides the
packet; C1 therefore keeps one 432 nm step of C2 (Fifth pass of the top, section Attempts). West, south and north pins keep their coordinates and east
pins keep their order. Both revisions come from one RTL, selected by ``variant`` = ``base`` or
``strip`` in the flow and in sign-off.

Release 1.2
-----------

Release 1.2 adds ``CONTROL.cull_front`` (Binner interface, sections Culling and Registers) to both
revisions, as a functional ECO on the routed tops of release 1.1 (commit 2058c21). The RTL,
constraints and layout scripts of release 1.1 stay as they are, so that make still rebuilds its
layouts. The change is a patch in ``eco/``, which make applies to a copy of the RTL, testbench and
model under ``build/eco/``, and the copy is synthesized by the same script.

The new bit is a register beside the other CONTROL bits in ``top_registers``. No partition port
changes. The setup partition culls back faces by ``cfg_cull_back`` and ``cfg_front_cw``, and the
broadcast registers present ``cull_back | cull_front`` on the first and ``front_cw ^ cull_front``
on the second, so that a front-facing triangle reaches the cull as a back-facing one of the other
winding. A write with bits 1 and 3 both set is refused by the same decode as the other VALUE
checks, so CONTROL keeps its value. The cull bits take effect as the interface states. The figures
there (3 ``clk`` cycles from the core taking the write to the setup partition's registers, 9 from
acceptance to the cull) were measured on the RTL of release 1.1, and ``cull_front`` takes the same
registers as ``cull_back``.

The layouts of release 1.2 are made from the routed tops of release 1.1 by one stage
(``flow/functional_eco.tcl``, ``make eco-binner-base`` and ``make eco-binner-strip``), which writes
``build/binner-REV-eco``. It finds every register that the change reads or feeds by name, and the
CONTROL decode of address 0x10 as the one net of the address registers alone in the CONTROL
registers' load, and adds the change as 26 new cells in front of the registers' D pins, mapped by
hand onto the registers' inverted outputs:

- a CONTROL access and write from that decode, and the test of bits 1 and 3,
- a hold of the three CONTROL registers on a refused write, and the VALUE bit of the response,
- the new register (``u_registers.control_cull_front``, a scan flop) with its load and hold,
- bit 3 of the read data,
- the OR and the exclusive-or in front of ``u_broadcast.cfg_cull_back`` and ``cfg_front_cw``, with a
  repeater halfway along the 240 um from the CONTROL registers to the broadcast registers.

The address registers lead the top's worst path into the AXI master, so the decode is taken where
it already is rather than formed again. Each new cell goes into the free site nearest the middle of
the start cells that it connects to. Fill that a new cell covers is removed, and its rest is filled
again. No start cell moves, changes size or is removed. The new register follows the nearest
register of the top's chains (``u_registers.ring_size[3]`` in the base, ``u_registers.ring_size[4]``
in the strip), both in chain 20, which therefore holds 3,411 flops and inverts.

The touched nets are routed again incrementally. The router moves other nets' wires to make way,
even under ``dont_touch``, so every other net with wire within 5 um of a touched net's pins is held
as special wire while the touched nets are routed, and gets its own wire back afterwards. A held
net whose M1 or M2 wire crosses a new cell is released, because the cell's own metal leaves it no
room. The synthesized netlists of the frozen and the patched RTL bound the stage
(``make eco-difference``, ``scripts/eco_difference.py``): on random simulation of both, 7
endpoints change and one register is new, and a copy of their cones would add 60 cells and route
115 nets, with the new register's clock leaf, scan enable and chain net.

Release 1.3
-----------

Release 1.3 lays the strip's stepping out a second time, before it is taped out, from the patched
RTL of release 1.2, with the strip's outline and every pin as released. The base stepping and the
bin partition stay as release 1.2 built them, and so does the setup partition of the strip. The
plan and its figures are in the strip's floorplan note (section Plan), and its review in the
design review (M4).

- The setup partition stands 0.432 um off the west edge, and C1 is 9.126 um wide. C2, the middle
  channel, the south strip and the bin partitions keep their sizes and places.
- The setup packet is buffered by plan at placement. The inverter behind each broadcast register
  bit is an INVx8 in C1 and drives the west partitions' pins and two BUFx6f beside them, each of
  which drives the bit's 150 um leg over the west partition to ``u_bin1`` or ``u_bin3``. The repair
  leaves these cells and nets alone.
- The broadcast register's gate and each record queue's gates are fed from the trunk after the
  tree is built, so that the broadcast registers lead the register mean by 60 ps and each queue's
  registers share one arrival 15 ps ahead of it. A feed that would make a queue later than the tree
  did is taken out again. Delay buffers at the root then bring the register mean to the base's.
- Islands of spare cells (section Spare cells of the integration notes) stand within 30 um of every
  register outside C1. Their flops are scan flops in the nearest chain.
- The routed repair of the strip also sees ``scan_en``'s paths to the enables, and keeps 20 ps of
  setup in hand.

Every new step of release 1.3 was taken for the strip's top alone, so that the base's layouts of
release 1.2 were rebuilt byte for byte.

Release 1.4
-----------

Release 1.4 mends three faults of the top's RTL in the AXI master and the registers, and lays both
tops out again from the patched RTL, one layout a stepping. No partition changes, and the partitions'
layouts are those of release 1.3. The mends are part of the patch in ``eco/``:

- The master presents no new address while two presented bursts still owe beats, so a core reset
  finds at most 33 beats owed (two bursts, and a beat that waits on the channel), and the drain window of 256 cycles covers them and the fabric's
  responses (Binner interface, section Resets).
- A run register, cleared when the master takes its reset and filled while it is out of reset,
  gates the master's address, beats and drain, so that from power-up it drives neither channel and
  takes its reset at once. Release 1.5 gives it its present form.
- A write of RING_BASE or RING_SIZE is refused while any line of the ring is out or an address is
  presented, so that every batch lies whole in one ring (Binner interface, section Registers).

Both tops take the flow of release 1.3, with the strip's steps still taken for the strip alone. The
routed repair of both tops sees ``scan_en``'s paths to the enables, keeps 20 ps of setup in hand and
extracts every net exactly. In the strip it may also size the planned packet repeaters, which the
earlier stages leave alone. Release 1.2's ECO stage (``flow/functional_eco.tcl``, ``eco/stage.mk``,
``eco/checks.mk`` and ``signoff/binner_eco.toml``) is no longer part of the build and runs at commit
``1d50cc8``.

Release 1.5
-----------

Release 1.5 widens the AXI master's run register and lays both tops out again from the patched RTL,
one layout a stepping. No partition changes, and the partitions' layouts are those of release 1.3.
The register has 64 flops that must hold a fixed pattern of 32 ones and 32 zeros
(``64'hb4e1_96c3_5a0f_72d8``), shifted in one bit a cycle from a 6-bit fill count, where release
1.4's 16 flops filled with ones. A random power-up state reaches the pattern before the reset
reaches the master with a chance of about 2^-57, and a power-up of all ones or all zeros never
does (binner interface, section Resets). The master presents its first address no earlier than 64
cycles after its reset ends.

Both tops take the flow of release 1.4 with one stage added after the routed repair, whose rounds can
stop short of their hold margin where the rows are full and no hold cell fits. The stage changes the
threshold flavor of cells on the paths of every endpoint under 10 ps of hold at FF, which moves no
wire, because the flavors' layouts differ only in the implant: cells of the capture clock branch
become faster, those of the launch branch and of the data path slower. A change is kept only where
the total shortfall under 10 ps falls, the worst hold does not, and setup keeps 20 ps. In the base it
made 49 changes to clock cells, 39 of them the gates and buffers of ``u_merge``'s record queues,
where two gated branches of one queue stood 67 ps apart, and in the strip none.

Power
-----

Partitions have M1 and M2 rails and M5 and M6 straps, each net's every 5.4 um, with supply pins on
M6. The top has each net's M8 straps every 10.8 um and M9 straps every 21.6 um, which drop through
M7 straps every 5.4 um to the partitions' M6 straps and to the M1 rails of the channels and the
strip. The stacks from the rails to the M7 straps keep their metal at minimum width, so that their
pads take one track beside each rail, their V6 cuts stand 78 nm apart (the deck wants 45 nm of
space), and their V1 arrays leave 41 nm of M2 beyond the outer cuts (5 nm wanted). The staging memories' M4 rails meet the M7 straps through such stacks alone, since straps of
their own on M5 crossed the signal pins on the memories' north edges. A channel between partitions
that holds a single M7 strap of one net gets a second strap of that net, because the rails at the
channel's far end would otherwise run up to 4.5 um from their only stack, and the strip top's static
drop had missed its share at such rail ends (Fourth pass of the top, section Static drop). The added
strap keeps 2 um from the partitions' edges, since a column of stacks beside their pins made the
global route overflow. In the strip that rule leaves C1's VDD rails 2.27 um from their nearest stack
at the west end, where the tree's top buffers stand, and C2's west VDD strap stops 0.11 um inside the
channel, short of its rows, so C2's VDD rails run 5 um from their only stack. Once the tree is built,
C1's westmost VDD column is therefore moved to 1 um from the setup partition, and C2's VDD column is
copied to 1 um from the west bin partitions. Made in the grid stage, such a change moved every
legalized repair and the global route overflowed C1. The top's M9 straps are its supply pins, where the chip's grid meets the
block. The static drop limit of 2.5% per rail is shared out because the drops of the levels add:
1.0% inside a partition and 1.5% at the top. At the typical corner (0.7 V) those are 7 mV and
10.5 mV. The macros draw 16 x 1.4 + 4 x 0.8 = 25.6 mW of the block's static IR load.

Sign-off
--------

Each hardened level has its own configuration: ``signoff/bin_partition.toml``,
``signoff/setup_partition.toml`` (name ``setup_partition-$variant``) and ``signoff/binner.toml``
(name ``binner-$variant``), each including the locked limits of its level. The bin partition is
tested where it stands, by the top's testbench. The ECO tops of release 1.2 have
``signoff/binner_eco.toml`` (name ``binner_eco-$variant``), which includes the locked
``binner_eco.limits.toml``, the same limits as the top's, reads the patched copies under
``build/eco/``, and holds the ECO layout to its frozen start in ports, pins, pin order, outline and
placement, with the ECO's own targets on the cells and nets that it adds, moves, removes and routes
again.
