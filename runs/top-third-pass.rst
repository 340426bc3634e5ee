Third pass of the top
=====================

Run 27 left the top with 3,450 router violations at the partitions' pin edges, 26,344 V6 spacing
markers in the rail stacks, setup 149 ps and hold 36 ps short, and a static drop of 1.53% and
1.72% against 1.5% (runs/top-second-pass.rst). The probes below (runs 31a to 31r) were made on
copies of the flow in a scratch folder, on run 27's netlist, and only the changes that were kept are
in the flow. Runs 32 to 34 are the flow itself. WNS and hold are the flow's own figures on extracted
wires after detailed routing unless a stage is named.

Pin edges
---------

Nine in ten of run 27's violations were M4 spacing and M5 shorts between the top's wires onto a
partition's pins and the abstract's blockage beside them::

   426  Metal Spacing  M4  net:net2188 inst:u_bin1  (196.5600, 96.2520) - (196.6440, 96.2880)
   315  Short          M5  net:net4423 inst:u_setup (1.2960, 15.9730) - (1.3200, 16.0570)

The blockage between two pins is a wide shape, and M4 asks 72 nm between a wire and metal 25 nm
wide or wider. The abstract kept 36 nm, so no wire could end on a pin cleanly, and the router
dropped onto the pins from M5 instead, into the M5 blockage. The blockage stands for the partition's
own wires, which are of minimum width, so the abstract now gives each blocked layer a design rule
width of its minimum width (``DESIGNRULEWIDTH``). Holes of 72 nm in place of that left more
violations, since the top's wires then reached into the partition's edge.

Grid
----

The staging memories had M5 straps of their own, which crossed their signal pins along the
memories' north edges (``PDN-0252``: the grid shorts to 10 other shapes), and the router's
remaining violations clustered there. Their M4 rails now meet the M7 straps through stacks alone.
Straps cut 0.45 um short of the pins (run 31p) routed worse and dropped about as much.

The rail stacks under every M7 strap had 0.5 um pads on M2 to M6, wide enough for the 72 nm rule,
and their V6 cuts stood 34 nm apart, which the LEF allows and the deck does not (45 nm). Each stack
now keeps its metal at minimum width and a cut pitch of 78 nm, which took the global route's
overflow from 2,511 tracks to 889 on the same netlist. Its V2 to V5 are single cuts.

The static drop came from where the supplies enter, not from the stacks. With run 33's grid the
whole middle of the south strip sagged 21 to 24 mV, in every 20 um tile, because the block's only
supply pins were the ends of its M8 straps at the east and west edges. A block of this size is fed
by the chip's grid over its top straps, so its M9 straps are now supply pins too, and the drop is
measured from them. They are added in the final stage: made by the grid generator, they left the
same placement's route 232 ps short of setup (run 31r), as the next section explains.

Timing
------

Repair after the top's global route made things worse in every form tried. The layout tool's repair
buffers nets over hardened blocks against crosstalk, which no limit asks for (27,438 buffers).
Without that, the repair on global-route estimates put about 1,000 hold cells into the packed
channels, and the router left 23,629 violations where the same placement unrepaired routed clean
(runs 31e and 31g). Repair on the routed database was tried in four forms (runs 31h to 31l); each
round either lost hold, or added repeaters that did not route and was taken back. The top is
therefore repaired at its clock tree stage alone, with margins for what routing costs.

The worst path is the record merge's compare of the four queue heads into ``merge_word``, about
1.1 ns of logic at SS. The word registers sit behind their own clock gate and were clocked 53 ps
before the queue heads that launch the compare. They now take their clock 50 to 60 ps later, from
two delay buffers ahead of the gate (their paths on into the staging memories have 218 ps to spare).
At 120 ps the hold cells that the queue data then needed went onto inputs that the compare shares
(run 32). Setup repair at the clock tree keeps 100 ps in hand, and hold repair 30 ps (run 34).

scan_en's tree was built on placement estimates at the clock tree stage, and its routed slew
reached 0.56 ns at 207 of the header's clock gates, against 0.32 ns (run 34's sign-off). It is now
repaired again on global-route estimates with its case lifted, the only repair at that stage:
43 buffers, and no slew over the limit after routing (run 35).

The compare's slack after routing varies far more than any of these changes. Run 34 and run 31r
differ only in the supply pins, which take no part in timing, and came out of the tree and the
router at +7 and -232 ps: the middle band east of C2 is full, and a few detours decide it.

.. list-table:: Probes on copies of the flow
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Router violations
     - WNS (ps)
     - Hold (ps)
   * - 27
     - second pass
     - 1,228 gcells
     - 3,450
     - -170
     - -35
   * - 31a
     - blockages at minimum width
     - 1,298 gcells, 2,511 tracks
     - 106
     - -247
     - -25
   * - 31b
     - 72 nm holes in place of 31a
     - 1,294 gcells
     - 182
     - -203
     - -35
   * - 31c
     - 31a with repair after global route, no crosstalk cures
     - -679 ps after repair
     - 208,215
     - -497
     - -22
   * - 31e
     - minimum-width stacks, 78 nm cuts, staging memories by stacks alone, repair after global route
     - 889 tracks before repair
     - 23,629
     - -403
     - -1
   * - 31f
     - 31e with M2 rails
     - 5,373 tracks, -1.7 ns at repair
     - stopped
     -
     -
   * - 31g
     - 31e's placement, no repair after global route
     - 517 gcells
     - 0
     - -136
     - -10
   * - 31h to 31l
     - repair on the routed database (31a, 31g and run 32)
     -
     - rounds taken back
     - no gain
     -
   * - 31m
     - run 33's placement, 100 ps of setup in hand at the tree
     - 2,048 gcells
     - 0
     - +25
     - -24
   * - 31n
     - 31m and 30 ps of hold in hand
     - 88 gcells
     - 0
     - +7
     - +9
   * - 31o
     - full stacks with V6 set to 46 nm, staging straps cut short of the pins
     - 843 gcells
     - 22,544
     - -15
     - -13
   * - 31p
     - run 34's flow, staging straps cut short of the pins
     - 2,132 gcells
     - 32
     - -89
     - +10
   * - 31q
     - 31p with M7 straps every 2.7 um
     - 1,452 gcells
     - 32
     - -138
     - -6
   * - 31r
     - run 34's flow with M9 supply pins from the grid generator
     - 414 gcells
     - 0
     - -232
     - +4

Runs 31p and 31q were kept only for their static drop: 3.83% and 2.15% of VDD at a clock buffer in
the south strip, against 3.88% for run 33. Run 31r, with the M9 straps as pins, dropped 0.98% of
VDD and 0.88% of VSS.

Strip revision
--------------

Run 33 took ``binner-strip`` to GDS with run 33's flow: 76 overflowing gcells after global route,
none of them inside C1 or C2 (52 in the gcell column that spans the west bin partitions' east edge,
22 in the south strip), and no router violation. With the hold cells of run 34's margins the strip's
channels fill up again: run 35 leaves 931 overflowing gcells, 20 of them in C1 and 3 in C2, each
over by one or two tracks, and routes with no violation. Its pins compare equal to the base
revision's. Run 33's global route was repeated on a clone of commit ``1e932fd``, the commit of
its flow, with the same 76 gcells.

Sign-off
--------

Run 33's whole sign-off passed routing, LVS and the electrical limits for the first time, and read
setup -188 ps and hold -6 ps at the record merge, a clock slew of 60.7 ps at one register against
60 ps at TT, 3.88% and 3.30% of static drop, and three V1 corner-spacing markers (V1.S.3) in the 123
windows that its deck drew; no V6 marker remained. Run 34's was stopped once run 35 was built; it
had passed slack, clocks and (with the M9 pins) the static drop, and failed the slew of scan_en.

Run 35's whole sign-off passed 28 of its 29 checks, with setup +13 ps and hold +10 ps, routing and
LVS clean, no slew over a limit, and 0.98% of VDD and 0.88% of VSS dropped from the M9 straps::

   OPEN  drc          3 of 4 items passed, 1804 s
         fail rule/V1.S.3: 1 of 'Min. corner-to-corner spacing between two V1 instances—both without
         a 5 nm M2 end-cap : 30nm' at (300.80, 2.41) in binner
   SIGNOFF OPEN binner-base (not signed off): 28 passed; open: drc

The marker lies at the west end of a VDD rail stack (under the M7 strap at x = 300.78 to 301.32 um),
whose outer V1 cut has only 2 nm of its M2 pad beyond it. The deck ran on 123 of the die's 612
windows.

Flat timing of run 35 over every level's final netlist and SPEF passed across the levels' pins
(setup +128 ps at SS, hold +14 ps at FF). Inside the top, two input paths from ``axi_wready`` miss
setup by 18 ps at SS: their port budget refers to a register inside ``u_bin3``, which flat timing
reads 509 ps into the tree, where the top's sign-off times the partitions by their views.

Run 36
------

Every rail stack's V1 array filled its M2 pad to within 2 nm, and the deck wants 5 nm of M2 beyond
a cut whose corner has another V1 within 30 nm. Each array now drops one cut and spreads the rest so
that 41 nm of the same pad stands beyond the outer ones; no shape grows. Made in the grid stage
(run 36a), the change moved the route, and the compare came out 112 ps short, so it is made in the
final stage, on run 35's routed layout. A sign-off of DRC, LVS and routing alone on that GDS passed
all three before the whole run.

Run 36's whole sign-off passed every check::

   PASS  drc          3 of 3 items passed, 1402 s
   SIGNOFF PASS binner-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal run 35's in runs/signoff.csv (setup +13.2 ps, hold +10.1 ps, 75.9 mW).

Strip sign-off
--------------

Run 36's flow on the strip revision (its route is run 35's, with the V1 end caps) went through the
first whole sign-off of the strip top: 23 checks passed, among them routing and LVS. It misses setup
by 99 ps at SS on the header's bank ID path and hold by 17 ps at FF on scan-in paths between record
queue entries, the slew limit at 2 pins, the TT clock slew limit at 8 of the header's clock pins
(61.5 ps against 60), and the static drop (1.88% of VDD at a hold buffer in C1, 2.29% of VSS at a
buffer in C2). Its DRC drew 4 M5 vertical-spacing markers (M5.S.2) just below the bin partitions'
south edges, where their M5 pins stand; the base top's deck found none in its windows, but it reads
only 123 of the 612, so the same may stand there. The levels check failed because the strip setup
partition's GDS had been written again, without time stamps, after its own sign-off; that sign-off
was run again on the current GDS. All misses are listed in signoff/pending.
