Fifth pass of the top
=====================

Run 38's strip top passed the sign-off, but its global route left 426 gcells of C1 and 6 of C2 over
the adjusted capacity (design review R11), and it read -163 ps at placement against +28 ps for the
base. This pass read where C1 overflowed and why the placement missed, tried the header in other
places, then widened C1 from C2, and rebuilt both tops (runs 39 and 40). The probes (runs 39a to 39i)
were made on copies of the flow in a scratch folder, on the same netlist and partitions as run 38;
their first stages repeat run 38 byte for byte when nothing is changed. WNS and hold are the flow's
own figures after the named stage; sign-off figures are marked as such. A gcell counts for a channel
when its centre lies in it, as in the design review table.

Where C1 overflowed
-------------------

Run 38's global route ended with 4,676 tracks over the adjusted capacity on 3,778 gcell edges, every
one with free tracks. Of the 426 gcells in C1, 293 were horizontal and 133 vertical, and 299 lay
below y = 60 um, where the header's two arms meet: the header held 733 um2 of cells in C1, 174 of them
above y = 130 um, and 615 um2 in the south strip west of x = 82 um. The nets named in C1's report
lines were the header's own (2,842 mentions) and repair buffers' nets (3,971). The header's ports
all face south (the setup partition's primitive ID pins and the header slice in the south strip),
and the cells of its 128-slot read fill both arms, so its wires turn through that corner. The middle
channel west of C2, which has no rows and carries the packet to ``u_bin1`` and ``u_bin3``, had no
gcell over capacity; its east part, among the merge's cells, had 100.

The placement's -163 ps was legalization: repair reached +54 ps, and then legalizing 2,822 repair
buffers in rows up to 94% full moved cells up to 56 um. The path from ``u_header.window[3]`` to
``u_header.bank_id[91]`` took 1,012 ps, with 97 to 124 ps slews on the moved cells.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 10 8 8 22

   * - Run
     - Change from run 38
     - WNS at placement
     - Global route, tracks over
     - C1 gcells
     - C2 gcells
     - Outcome
   * - 39a
     - the header as one arm along the south strip to x = 194.9 um (70% fill), C1 left to the broadcast
     - +71 ps
     - 24,214
     - 62
     - 1,084
     - the south strip reached 196% of what routing fills near x = 136 um, and the rest of the top's
       logic filled C2; not routed
   * - 39b
     - rows in the west 90 um of the middle channel; the header and broadcast in C1 and there, the
       rest of the top in the whole south strip, C2 and the east
     - +51 ps
     - 3,382
     - 232
     - 34
     - C1's overflow moved to y = 60 to 100 um, where the two arms now met, and the west middle
       channel overflowed by 290 gcells; not routed
   * - 39c
     - 39b with C1 8.262 um and C2 7.506 um
     - +66 ps
     - 6,143
     - 289
     - 425
     - not routed
   * - 39d
     - C1 8.262 um and C2 7.506 um: ``u_bin0`` and ``u_bin2`` one 432 nm step further east
     - +45 ps
     - 206
     - 0
     - 0
     - one gcell over C1's east edge; the tree stage's repair ended at -28 ps, and the route at
       -104 ps (below)
   * - 39e
     - 39d with the reset registers in the west region
     - -263 ps
     - 5,980
     - 291
     - 15
     - dropped
   * - 39f
     - 39d with the top's wire capacitance estimated at 1.6 times the platform's figure
     - +38 ps
     - 2,678
     - 148
     - 0
     - routed at -18 ps; not kept
   * - 39g
     - 39d with the tree stage's setup repair priced for speed (the layout tool's hook)
     - +45 ps
     - 27
     - 0
     - 0
     - after the tree +3 ps; routed -15 ps, hold -9 ps; ECO variants below
   * - 39h
     - the base top with 39g's tree stage
     - (run 37)
     - 81
     - 2
     - 0
     - routed -25 ps; with the routed repair, sign-off timing passes (below)
   * - 39i
     - 39g with every register and clock gate held in place while the tree stage legalized its repair
     - +45 ps
     - 4,619
     - 289
     - 401
     - dropped

The header could not leave C1: as one arm along the south strip (39a) its wires filled that strip
instead, and in C1 with the middle channel (39b) its arms met in C1 again, and its wires and the
packet together overflowed the middle channel. C1 carries the header besides the packet and C2 only the packet and part of the merge, so C1 took
one 432 nm step from C2 (39d).

Run 39d's route missed by 104 ps from ``u_reset.core_reset`` to ``u_header.bank_id[20]``. The reset
register stood at x = 273 um, among most of its loads, 235 um from the header, whose reset terms pass
through its 128-slot read. That path's data took 142 ps longer routed than at the tree stage, where it
met by 26 ps: the routed wires' capacitance was 1.5 to 2.4 times the placement estimate on every
stage of the reset's repeater chain along the south strip. Setup repair on the routed database by
sizing and buffering, priced as at placement, resized 13 cells and reached -93 ps; the layout tool's
routed repair undid its rounds. The tree stage's repair, which is to leave 100 ps for routing, had
stopped at -28 ps with each further step judged not worth its area. Priced for speed (39g) it ended
at +3 ps.

On 39g's routed database, the sign-off's timing groups failed on setup by 21.2 ps (``axi_wready`` to
the enable of ``u_master.u_beat_gate``), on hold in shift by 8.7 ps (11 ends), on slew at 33 pins of
hold cells that the ECO had put behind the tree stage's delay cells, and on clock slew at TT at one
register (65.1 ps against 60). Repairing hold with ``scan_en`` free as well met hold, but left 57 slew
misses; repairing those too gave 114 buffers, and the ECO's route then kept 125 violations. The layout
tool's routed repair, which routes and extracts in each round and undoes rounds that lose, met setup
and hold and every slew and capacitance limit: sign-off setup +17.0 ps and hold +5.5 ps, with the one
clock pin still at 65.0 ps. On the base (39h) the same repair passed every timing group (setup
+14.3 ps, hold +15.9 ps).

That clock pin, ``u_merge.g_queue[3].u_queue.g_entry[2].stored[20]``, had been moved 41 um from where
the tree was built for it, when the tree stage legalized its repair, and its leaf buffer stood 57 um
away, while another leaf of the same gated tree stood 12 um away. Holding every register in place
during that legalization (39i) changed the placement enough that the global route overflowed by
4,619 tracks. The ECO stage now hands every register that stands more than the tree's cluster
diameter (40 um) from its leaf buffer to the nearest leaf of the same parent net, where one is nearer,
and routes both nets again before the timing repair: 14 pins moved in the strip, none in the base.

Results
-------

Runs 39 and 40 are the flow of commit ``b3fcac5``, built and judged by one ``make signoff`` from a
clean checkout of that commit, which gave ``SIGNOFF PASS`` for all five configurations and passed
every own check in 58 min (runs/make-signoff.txt). Their layouts are byte for byte those of the
probes' last runs on the same flow. The partitions did not change. Sign-off figures below are from
that run, run 37 and 38's from the fourth pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 37 base
     - Run 39 base
     - Run 38 strip
     - Run 40 strip
   * - WNS at placement (flow)
     - +28 ps
     - +28 ps
     - -163 ps
     - +45 ps
   * - global route, tracks over the adjusted capacity
     - 1,296
     - 81
     - 4,676
     - 27
   * - C1 and C2 gcells over the adjusted capacity
     - 
     - 
     - 426 and 6
     - 0 and 0
   * - setup at SS (sign-off)
     - +19.3 ps
     - +14.3 ps
     - +16.5 ps
     - +15.2 ps
   * - hold at FF (sign-off)
     - +16.2 ps
     - +15.9 ps
     - +6.5 ps
     - +8.3 ps
   * - flat timing, setup and hold
     - +10.5 ps, +9.7 ps
     - +6.7 ps, +9.7 ps
     - +2.5 ps, +8.3 ps
     - +7.6 ps, +7.1 ps
   * - mean ``clk`` insertion delay at SS
     - 436 ps
     - 430 ps
     - 442 ps
     - 525 ps
   * - clock slew at TT
     - 26.6 ps
     - 27.3 ps
     - 41.7 ps
     - 33.7 ps
   * - static drop, VDD and VSS
     - 0.98%, 1.12%
     - 1.04%, 1.15%
     - 1.34%, 0.98%
     - 1.49%, 0.78%
   * - SLVT share of the top's cells
     - 8.0%
     - 4.7%
     - 10.4%
     - 8.3%
   * - DRC markers in the 123 of 612 windows read
     - none
     - none
     - none
     - none
   * - whole sign-off
     - PASS (29 checks)
     - PASS (29 checks)
     - PASS (29 checks)
     - PASS (29 checks)

The base's worst setup path is now ``u_reset.core_reset`` to ``u_header.bank_id[43]`` (+14.3 ps),
and the strip's ``cp_credit_valid`` to ``u_registers.returned_count[5]`` (+15.2 ps). The strip's
VDD drop of 1.49% at ``clkbuf_1_0_0_clk`` in C1 is 0.01 points inside its share of 1.5%. The strip's
tree came out of the tree builder one level deeper at its shortest path, with latencies of 475 to
507 ps where run 38 had 417 to 454 ps::

   [INFO CTS-0102]  Path depth 9 - 11
   [INFO CTS-0901]  Latency 475.2 - 506.8 ps, skew 31.5 ps, largest slew at a register 56.3 ps, wire 19400 um

so its mean insertion delay at SS is 525 ps against 430 ps for the base, which the chip's tree must
follow.

Not done
--------

The global route's overflow is not a smooth function of the placement: runs 39g and 39i differ only
in how the tree stage's repair was legalized, and ended at 27 and 4,619 tracks. A 432 nm step took the
strip from 4,676 tracks to 206, more than the 5.5% more tracks in C1 explain. C1 and C2 are free of
overflow in runs 39d, 39g and 40, but not by a margin that a small change of placement is sure to
keep. For the same reason no route of the strip that differs only in a change that touches no
timing was made in this pass to show its slack's spread. The strip's VDD drop is at its limit. The
release bars (``signoff run --release``) were not run on runs 39 and 40. Without the layout tool's
hook the ECO stage still runs its own hold repair, but the layout tool then times without the
extracted wires, so that branch was seen to run and not to repair; the flow always passes the hook.
