Design review
=============

The plan was reviewed before design work from the requirements alone, by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. A second reading of the plan
added S1 to S5, and the top's first global routes added L1 to L3, which changed the floorplan, the
partitions' layer plan and the top's clock tree. M1 and M2 are the reviews of changes that the top's
routed timing called for, to the merge and the header, and to the top's reset. M3 is the review
of the release 1.2 change, front-face culling added as an ECO, and M4 that of release 1.3's second
layout of the strip.
Each row gives the failing case, the fix that the plan and the specification now carry, and the
test or run that covers it. A cover marked planned has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One-row triangles in batches of 64: the next-but-one batch could open only after the
       coders had read the whole buffer, two idle cycles a batch (about 970 triangles per 1,000
       cycles), and far worse with batches of 16.
     - high
     - Per-word hand-off: a write waits only while the coder has not passed its word, and coders
       skip clear words without spending a cycle.
     - bench run ``workload`` (``FIGURE triangles_per_kcycle`` 1000 for batches of 64 and of 16)
   * - R2
     - A short last batch of a frame fills less than a burst, and a master that issues only
       whole bursts waits for data that only the next batch brings.
     - high
     - The last line of a batch is completed with zero-strobe beats.
     - bench runs ``directed`` and ``short_batches`` (every beat and batch-done compared)
   * - R3
     - A ring of 32 lines and a batch of 64 full-screen triangles: the master runs out of credit
       and the command processor cannot free space for a batch that is not done.
     - high
     - The largest batch is 65 lines, and a RING_SIZE below 65 is refused with VALUE.
     - bench runs ``ring`` (too-small size) and ``fullscreen`` (65-line batches at 65 lines)
   * - R4
     - A triangle wholly right of the region has its box clamped to column 31 and sets a bit.
     - high
     - The box is formed in signed bin coordinates, and a box that misses the region makes the
       triangle empty.
     - model unit tests, bench run ``directed`` (off-region cases on each side)
   * - R5
     - A start value defined at the box's first column group tests a box over columns 9 and 10
       at the wrong columns.
     - medium
     - One definition: E at the box's first row and global column 0, at the farthest-inside
       corner.
     - model unit tests, bench run ``directed`` (boxes starting in every column mod 4)
   * - R6
     - A toggle handshake replays an access after a reset of either domain alone.
     - high
     - Four-phase handshake, each side idle in its own reset and waiting for the other side idle
       after it.
     - bench runs ``reset_ring`` and ``reset_min``
   * - R7
     - A core reset in mid-traffic loses or reuses credits, cuts a burst, and takes a triangle at
       the reset edge.
     - high
     - ``cp_ready`` on the sideband, the AXI master drains before its reset, and every ready falls
       a cycle before the reset reaches the logic behind it.
     - bench run ``reset_core``
   * - R8
     - A clock-gate test enable on a test-mode pin forces every gated clock on in capture, so a
       stuck functional enable is never found.
     - medium
     - Test enable on ``scan_en``, and no ``test_mode`` pin.
     - scan shift simulation (planned), floorplan and scan check
   * - R9
     - A 14 um south strip breaks the 10 um channel limit, and a 64x64 macro does not fit a 10 um
       strip.
     - high
     - South strip of 10 um, staging in ``sram_1r1w_64x64_wide`` (40 x 6.8 um).
     - floorplan check (channel widths), both revisions
   * - R10
     - 2% of the width was rounded wrongly and the setup partition missed its 51% and 56%
       utilization.
     - medium
     - The cut is 2% of the width rounded up to whole sites (126 sites, 6.804 um). With the
       outlines sized from the placed area, the setup partition is 33.642 um wide at base and
       30.618 um in the strip.
     - floorplan check (utilization and outline), both revisions
   * - R11
     - In the strip revision C1 and C2 were 6.65 um and about 298 vertical nets filled them.
     - high
     - C1 and C2 are 9.99 and 9.666 um at base, and 8.262 and 7.506 um in the strip (9.126 and
       7.506 um since release 1.3), where C1 also carries the header logic; the primitive ID goes
       only to the header logic.
     - Strip global route: no overflow in C1 and C2 with the flow of commit ``1e932fd`` (run 33);
       with run 35's flow 20 gcells in C1 and 3 in C2 one or two tracks over. With the larger
       header of run 38 and C1 and C2 at 7.83 and 7.938 um, 426 gcells in C1 and 6 in C2 exceeded
       the adjusted capacity. With C1 one 432 nm step wider (run 40), none in C1 or C2. With the
       sixth pass's reset copies, tree and grid (run 42), 20 gcells in C1 and none in C2, and 56 and
       55 in its stability run (42s), all with free tracks: open, since the router stops once no
       gcell edge is short of real tracks (Sixth pass of the top, section Not done). With release
       1.3's second layout of the strip, C1 9.126 um and the packet buffered by plan (run 45), 2
       gcells in C1 and none in C2, the same in its stability run (45s), each one track over with
       free tracks: still open for the strip (runs/release-1.3-strip.rst).
   * - R12
     - Without a middle channel in the east column, ``u_bin1``'s record pins faced ``u_bin3`` and the
       heights did not add up.
     - high
     - The middle channel spans both columns.
     - top placement of both revisions, floorplan check of pin sides
   * - S1
     - No flop has an asynchronous reset, so the AXI master powers up believing five responses
       are due. It waits for them before taking the reset, and the fabric never sends them.
     - high
     - The master drains for at most 256 cycles and then takes the reset unconditionally. The
       minimum ``rst_n`` length (300 cycles) covers that window.
     - bench run ``reset_min`` (power-up with the AXI slave silent)
   * - S2
     - A batch that fills a bank is followed by three one-triangle batches. The third writes the
       buffer of a batch that has not been read, and the only check compares against the older
       batch's pointer.
     - high
     - The tester holds batch n until every coder has finished batch n - 3, and a write waits
       only against the coder of batch n - 2.
     - bench run ``short_batches``
   * - S3
     - Under AXI back-pressure the setup partition sends primitive IDs with no flow control, so
       the header logic loses them.
     - high
     - 128 ID slots in the header logic with a credit for each, held by the setup partition.
     - bench run ``short_batches``, with the AXI address channel held for 2,000 cycles under
       one-triangle batches
   * - S4
     - Padding with zero strobes leaves stale records of an earlier lap behind a batch's last
       record, and the reader cannot tell where the batch ends.
     - medium
     - An end word (code 11) after the last record, with the batch's words and lines, and every
       batch starting on a new line.
     - model unit tests, bench runs ``directed`` and ``fullscreen`` (end word and wrap)
   * - S5
     - A core reset just after the core raised acknowledge clears the held read data, and the
       ring side returns zero with a good status.
     - high
     - The held read data and status are never reset and change only while the request is high
       and before the acknowledge. A read completed before the reset may return its value.
     - bench run ``reset_min`` (a core reset in every cycle of a register transfer)

   * - L1
     - Over a partition the top had only M7, which is vertical, so the 263-bit packet to the east
       column, the records, the staging data and the AXI wiring all ran east to west in channels
       of 8 to 10 um. The top's first global route left 17% of the base die and 27% of the strip
       die over capacity.
     - high
     - Fixed. A partition routes signals on M6 only over its memories and within 3 um of their
       pin edges, and leaves the rest of its M6, between its straps, to the top. Its abstract
       gives each blocked layer its minimum width as design rule width, and the top's rail stacks
       keep their metal at minimum width. The top routes with no router violation (run 35, 195
       overflowing gcells at global route), and the strip revision too (runs 33 and 35).
     - runs/top-routability.rst, runs/top-second-pass.rst, runs/top-third-pass.rst, whole
       sign-off of the top
   * - L2
     - The setup partition abutted the west edge, so no triangle port could stand at its pins,
       and the pin placer moved all 130 into the south strip's west end, from where the nets
       had no way into the partition.
     - high
     - A 1.296 um gap west of the setup partition, with each triangle port at the height of its
       pin. The gap's rows hold the triangle inputs' hold cells.
     - floorplan check (every ``tri_*`` port faces its pin)
   * - L3
     - The partitions' clock feeds stood at their pins and loaded the top's first tree levels, so
       the top's registers came 80 ps later than the partitions were aimed at, and a partition's
       boundary registers sit early in its own tree. The staging macros hung on a leaf gate, 80 ps
       after their writers. Hold repair put 6,533 cells into the channels, and port buffers on the
       triangle inputs went round the setup partition (-787 ps).
     - high
     - Each partition and the staging gate get a feed of their own from beside a tree buffer. A
       partition is aimed at the register mean less its insertion delay and then evened out by
       hold at FF into and out of it, and the staging macros 60 ps ahead of the register mean.
       Nets that meet only partition pins get no port buffer, the triangle gap has rows, and hold
       repair may use delay cells.
     - runs/top-second-pass.rst (clock tree stage +18 ps, +1 ps hold)
   * - M1
     - The record merge's compare fed the 64-bit word select and its clock gate in one cycle
       (862 ps of 943 after routing, 568 ps of it logic), met only with 50 to 60 ps of useful
       skew, and the header's bank read waited on the last-beat compare and the window adder
       (946 ps, 571 ps of logic), 99 ps short in the strip. The change that cures both was reviewed
       against the specification apart from its writing. The review worked word order, loss
       and duplication, raw and end words, back-to-back batches, packer stalls, entry reuse
       against the credit loop, the header's beats cycle by cycle against the old RTL, reset, X
       and scan, and throughput, and found no functional fault. Findings: the take still enters
       the held or stepped read's row sum (T1); the header grows by a fifth (T2); the word gate's
       delay had no reason left (T3); the compare still ends at the head-key reload (T4); four
       reset and take terms change nothing visible (T5).
     - high
     - The merge selects its word a register stage after the compare, from the entry behind the
       read pointer, into a two-word buffer; the header reads the next batch's first window and
       the held or stepped window side by side. Credits and the record interface are unchanged.
       T3: delay buffers removed. T4: named in the microarchitecture. T1 and T2: judged on the
       routed tops, where the take is not on the worst path. T5: listed with the mutants.
     - testbench (11 runs, ``FIGURE triangles_per_kcycle`` 1000.0), four-state run, side-by-side
       simulation of old and new merge and header, runs/top-fourth-pass.rst (runs 37 and 38)
   * - M2
     - The base top's worst sign-off setup path ran from ``u_reset.core_reset`` to
       ``u_header.bank_id[43]`` (+14.3 ps, run 39), and missed by 104 ps when routed in probe 39d:
       one register reached every top unit through a 235 um repeater chain along the south strip,
       and the header's reset terms passed through its 128-slot read. The change gives each top unit
       and each record queue a copy of the core reset and takes the reset out of the bank read. It
       was reviewed against the interface document and the earlier RTL apart from its writing. The
       review worked the reset edges at the ports, the AXI master's drain window, the ring node's
       view of the reset, the header from any state with resets from one cycle up and with a take or
       a last beat in the first reset cycle, the first batch after a reset, the queues against the
       merge, scan, synthesis and mutants, and found no functional fault. Findings: without its
       register keep setting, synthesis joins 8 of the 12 copies and feeds the ring node's reset
       synchronizer from ``u_master`` through an inverter (T6); ``report_enable`` into the master's
       done registers and ``cp_ready`` into ``returned_valid`` still cross the top within a cycle
       (T7); the copies of ``u_broadcast`` and ``u_header_slice`` held at 0 change no port for a
       reset of legal length (T8); the verification document still listed the removed reset terms
       as mutants (T9).
     - high
     - Each top unit and record queue registers the core reset beside its logic one stage after
       ``u_reset``, so every reset edge at the ports is unchanged, and the bank read has no reset
       term. T6: the setting is named in the microarchitecture as needed by the copies. T7: both
       paths are named there, one gate each. T8: argued with the mutants. T9: the table row is
       replaced by this change.
     - testbench (12 runs in both simulators, ``FIGURE triangles_per_kcycle`` 1000.0), four-state
       run, coverage (1,069 of 1,074 lines), side-by-side simulation of the earlier and the changed
       RTL (11 seeds, 592 core resets of 1 to 330 cycles, every copy equal to the earlier second
       stage in every cycle), an induction proof that the header's beats equal the earlier RTL's
       from any state, synthesis with and without the keep setting, the 12 copies held at 0 (10
       caught), equivalence of the top's stitched netlist
   * - M3
     - Release 1.2 adds ``CONTROL.cull_front`` as a patch to the released RTL: a register in
       ``u_registers``, a refusal of bits 1 and 3 together in the write decode, and
       ``cull_back | cull_front`` and ``front_cw ^ cull_front`` into the broadcast registers. It was
       reviewed against the interface document and the specification apart from its writing. The
       review worked both bits in one write (with and without enable, and with bits [31:4]), every
       kind of cull change in mid-batch, a core reset in every cycle around a CONTROL write, enable
       cleared and set again with ``cull_front`` set, the reset value, the read multiplexer, scan
       and the partitions' ports, and found no fault in the RTL. A refused write leaves CONTROL and
       the intake as they were. A change is in force 3 cycles after the core takes the write, about
       20 before the node sends the response, and a triangle takes the old or the new bits whole,
       because a swap of ``cull_back`` for ``cull_front`` flips only ``cfg_front_cw`` and both bits
       pass the same registers. Positions and batches are unchanged. Findings: a refused write that
       the core takes just before the reset reaches its registers answers VALUE, which the
       interface's section Resets does not allow, a gap in the text that the refusals of release 1.1
       share (a write of 0xA with ``rst_n`` falling 8 cycles after the request is driven on
       ``ring_in``: taken 1 cycle after the fall, VALUE 25 cycles after it) (T10); the new register
       makes one of the top's ``clk`` chains 3,411 flops long and so inverting, which neither the
       specification nor the integration notes state (T11); the new gates lie on the top's own paths
       from ``u_registers`` to ``u_broadcast`` and into ``write_ok``, and no partition port or
       boundary path changes (T12).
     - medium
     - The patch changes no partition port and gives ``cull_front`` the registers of ``cull_back``,
       so the interface's 3 and 9 cycles hold as measured. T10: the section Resets now lets an
       access that the core completed before the reset return the status that the core gave it (OKAY,
       ADDRESS or VALUE) with its read value, and Requests that meet lists the refused write. The RTL
       stays. T11: the specification's Release 1.2 section names chain 20, and the integration notes
       its 3,411 flops, its inversion and the 6,821 ``scan_en`` registers. T12: both paths are timed
       in the ECO's sign-off.
     - Directed simulation of the patched RTL, written for this review, in both simulators with no
       failure: 10 writes to CONTROL (6 refused), each read back, and the other core registers; 8
       cull changes, each in a stream of 200 triangles; enable cleared and set again; 45 reset
       offsets for each of 0x9 and 0xA (25 VALUE answers after the fall for 0xA); a write in each of
       the first 12 ring cycles after ``rst_n`` rises. The ECO testbench's new tests
       (verification document, Release 1.2), the scan flush of both ECO tops' 23 pin pairs, and the
       whole sign-off of both ECO tops (runs 43 and 44).
   * - M4
     - Release 1.3 lays the strip's stepping out again from the patched RTL (the plan in the strip's
       floorplan note, section Plan). The review worked the packet's legs and buffers, C1's fill
       after repair, the spare islands, the strip tree against the base's and the drop with the
       grid's columns moved, from the specification and the plan alone. Findings: the broadcast
       register's lead gains about 42 ps of hold at FF on the leg out of the setup partition, of which
       the setup partition's balancing of its pin takes half back, and the legs into ``u_bin0`` and
       ``u_bin2`` lose the delay of run 42's buffer chain, so hold cells return on the packet (T13);
       C1 holds 1,048 um2 (83.9%) before any hold cell with the header at run 42's share, and half of
       run 42's hold cells there take it to 85.4% (T14); C2 keeps 7.506 um, so its rails end 5 um
       from their only stack unless release 1.1's column copy after the tree stays (T15); 172 of the
       263 bits cross a memory's M6 box and jog on M7, up to 45.5 um further, and 263 legs over a
       partition share a 29.85 um band of 385 free M6 tracks (T16); the spare flops stood outside
       scan, against the specification's full scan, and 224 cells are 1.39% of the 16,065
       synthesized cells, not 0.9% (T17); with the broadcast and the record queues ahead of the mean,
       the other registers, the ports' among them, stand after it (T18).
     - medium
     - T13: the lead was set from two measured layouts (40 ps: 185 and 57 bits with hold cells on the
       two legs, 80 ps: 51 and 488) at 60 ps, and the packet's hold cells are counted at sign-off.
       T14: the header's region reaches along the south strip as if C1 held three quarters of its
       area. T15: the column move in C1 and the copy in C2 after the tree stay for the strip. T16: the
       plan's text says how the legs go, and each leg's repeater is a BUFx6f, after a BUFx4 leg
       reached 347 ps in a stability layout. T17: each island's flop is an SDFHx1 that the stitch
       stage puts in the nearest chain, and the plan gives the share against both counts. T18: the
       root's delay aims at the base's mean over every register, and the other groups' arrivals are
       given in the run record.
     - Run 45 and its stability run 45s (runs/release-1.3-strip.rst): packet buffers, C1's fill
       after repair and the spares from ``make repair-census`` and ``make spare-cells-strip``, the
       clock arrivals from the final clock tree report, sign-off timing and static IR of both layouts

Not raised as a fault: the hold buffers on SRAM inputs at the fast corner, about two for each
input, or 4.8% of the cells.
