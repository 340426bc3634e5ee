Sixth pass of the top
=====================

Runs 39 and 40 passed the sign-off, but the base's worst path was a reset path, the top's global
route swung between 27 and 4,619 tracks over capacity on small changes, the strip's clock tree was
95 ps deeper than the base's, and the strip's VDD drop stood 0.01 point inside its share. This pass
gave each top unit its own copy of the core reset (design review M2), cut the top's hold cells at
their cause, rebuilt the strip's clock trunk and the ends of its channel grid, and rebuilt both tops
as runs 41 and 42. The probes 41a to 42g were made on copies of the build with the new RTL, and the
probes 40a to 40h on copies of run 40's build, whose first stages repeat run 40 byte for byte. WNS
and hold are the flow's own figures after the named stage, and sign-off figures are marked as such.
A gcell counts for a channel when its centre lies in it, as in the fifth pass.

The reset
---------

Run 39's worst sign-off path ran from ``u_reset.core_reset`` to ``u_header.bank_id[43]``. Each top
unit and record queue now registers the core reset beside its logic, one stage after ``u_reset``,
and the header's bank read has no reset term. Equivalence of probe 41a's stitched netlist with the
RTL proves (``make equiv-binner-base``, 9 s). In run 41 the paths from ``u_reset.core_reset`` to the
copies have 303 ps or more of slack at the flow's final timing, ``report_enable`` into the AXI
master's done registers 154 ps and ``cp_ready`` into ``u_registers.returned_valid`` 444 ps (probe
41c, the same placement). No reset path is among the worst of either top.

The strip's tree stage with the new RTL lost 337 ps (probe 42a). The hold pass that runs with
scan_en's case lifted timed scan_en at the functional period: its hold cells read as setup misses of
up to 1.64 ns at the clock gates' SE pins, and the repair that the layout tool runs after a hold pass
resized 17,442 cells and rebuilt 119 cones of the header's logic to chase them. In shift mode
scan_en has a 10 ns clock, so its setup is now left out of that pass at the top. The header's path
then read +12 ps at the tree stage instead of -337 ps.

Hold cells and row fill
-----------------------

``make repair-census`` counts the cells that the flow added by the net that each serves. In runs 39
and 40 the largest class was hold cells on the top's own data (7,051 and 6,709 hold cells in all),
most of them on the record queues' entries, the header's slots, the AXI master and the ring node. The
tree stage padded hold by 30 ps at the top, a margin chosen when nothing repaired the top after that
stage. The ECO stage now repairs hold on the routed and extracted layout, so the tree stage pads the
top by the partitions' 10 ps and the ECO keeps 15 ps. The setup packet's repair buffers, the next
class, stay: they drive the packet over 150 um to ``u_bin1`` and ``u_bin3``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Final layout
     - Run 39 (base)
     - Run 41 (base)
     - Run 40 (strip)
     - Run 42 (strip)
   * - added buffers and inverters
     - 12,690
     - 7,982
     - 12,152
     - 7,716
   * - of which hold cells
     - 7,051
     - 2,393
     - 6,709
     - 2,249
   * - setup packet class
     - 2,507
     - 2,177
     - 2,406
     - 2,326
   * - reset class
     - 160
     - 138
     - 120
     - 117
   * - row fill C1 / C2
     - 94.0% / 63.6%
     - 92.7% / 53.9%
     - 96.5% / 64.9%
     - 96.7% / 59.5%
   * - row fill middle channel / south strip
     - 63.1% / 69.3%
     - 62.2% / 64.9%
     - 73.4% / 83.2%
     - 69.6% / 77.0%

Fill counts standard cells without fill, decaps and taps over the channel's rows. C1 of the strip
stays full, since its header cells are placed before any repair.

The strip's clock tree
----------------------

In run 40 the tree builder had laid the strip's trunk of BUFx8 on legs of 150 to 300 um, with the
root 14 um south of the clock pin on a wire that the port's driver also fed, so the record queues'
gates were clocked 50 ps later than in the base and routing added 38 ps more (probes 40e to 40h
below). The strip's trunk now takes BUFx12 only, its root stands beside the pin, and its partitions
are fed from the tree alone. The mean register arrival at SS (``make port-clocks``) is 476.3 ps in
run 42 against 448.1 ps in run 41, 28 ps apart where runs 39 and 40 stood 95 ps apart (430.5 and
524.9 ps). The base's mean rose by 18 ps with the new placement. The strip's registers spread from
449 to 548 ps against 434 to 485 ps in the base, and its mean stays 8 ps over the 20 ps aim. The
latest register of each is in the record queues (``u_merge.g_queue[2]``, 584 ps in the strip against
517 ps in the base at the flow's own SS timing), behind the gated branches that were already the
latest in run 40, 130 to 171 ps below their gates. Those branches were not rebuilt.

The strip's static drop
-----------------------

Run 40's VDD drop of 1.49% sat at the west end of C1's rails, where the tree's top buffers stand.
The rail there carried 61.8 uA over 1.59 um of M1 to its nearest stack, 2.27 um from the rail end,
because the grid's second VDD strap of C1 keeps 2 um from the partitions. With the new tree the worst
node moved to C2's west end (1.66% in probe 42d, at a repair buffer): C2's west VDD strap stands 0.11
um inside the channel, short of its rows, so C2's VDD rails run 5 um to their only stack. Once the
tree is built, the strip's C1 VDD column now moves to 1 um from the setup partition and C2's is copied
to 1 um from the west bin partitions. Made in the grid stage, the same straps changed the placement,
and the global route overflowed C1 (probes 40a, 40b and 42e). Run 42 drops 0.99% on VDD and 1.05% on
VSS.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 9 12 10 20

   * - Run
     - Change
     - Tree stage
     - Global route
     - Overflow, gcells (C1 / C2)
     - Final (flow)
     - Sign-off
   * - 41a
     - base, the new RTL with the flow of run 39
     - +7
     - -144
     - 1,633
     - +6 / +8
     - not run
   * - 42a
     - strip, the same
     - -337
     - -804
     - 9,951
     - not reached
     - detailed route left 10,200 violations
   * - 41b
     - base, scan_en's setup out of the lifted hold pass
     - +12
     - -90
     - 104 (12 / 2)
     - +6 / +9
     - not run
   * - 42b
     - strip, the same
     - +12
     - -182
     - 1,109 (124 / 2)
     - -3 / +9
     - not run
   * - 41c
     - base, tree-stage hold margin 10 ps
     - +13
     - -64
     - 1,854 (148 / 119)
     - +19 / +8
     - setup +18.1 ps, hold +7.0 ps; drop 1.10% / 0.91%
   * - 42c
     - strip, the same
     - +46
     - -212
     - 1,153 (33 / 2)
     - -62 / 0
     - setup -47.2 ps (the header's bank read), hold -0.6 ps
   * - 42d
     - 42c with the BUFx12 trunk and the root at the pin
     - -22
     - -197
     - 982 (42 / 0)
     - -26 / +8
     - setup +25.1 ps, hold +7.1 ps; VDD drop 1.66% at C2's west end
   * - 42e
     - 42d with added channel straps 1 um from the partitions, counting only straps that land on
       the rows, in the grid stage
     - -3
     - -860
     - 1,594 (96 / 0)
     - stopped in detailed route
     -
   * - 42f
     - 42d with the same rule and 2 um from the partitions
     -
     -
     -
     - the grid stage found no room for a VSS strap in C2
     -
   * - 42g
     - 42d with C1's VDD column moved and C2's copied after the tree
     - -22
     - -138
     - 599 (20 / 0)
     - -39 / -6
     - setup +18.6 ps, hold +0.7 ps; drop 0.99% / 1.05%
   * - 41
     - 41c with the ECO's hold margin at 15 ps
     - +13
     - -64
     - 1,854 (148 / 119)
     - +7 / +15
     - setup +21.7 ps, hold +11.8 ps; drop 1.14% / 0.92%
   * - 42
     - 42g with the ECO's hold margin at 15 ps
     - -22
     - -138
     - 599 (20 / 0)
     - -27 / -6
     - setup +25.2 ps, hold +3.2 ps; drop 0.99% / 1.05%

The flow's final figures for the strip are port paths (``axi_wready``, ``cp_credit_valid``) and
the output ``tri_ready``; the sign-off reads the same layouts at +25 ps and +3 ps, and the two were
not reconciled. Sign-off figures in this table are from ``signoff run --only slack`` (and ``parasitics,power,ir`` where a drop
is given) on each layout.

Probes on run 40's netlist, made before the new RTL: moving C1's second VDD strap to 1 um from the
setup partition in the grid stage (40a) and also counting only straps that land on a channel's rows
(40b) overflowed C1 by 194 and 849 gcells; a copy of that column after the tree (40c) dropped 1.14%,
and the move after the tree (40d) 0.98%, with timing within 2 ps of run 40. The strip's trunk of
BUFx12 with the root at the pin (40e) gave a mean of 458.5 ps; upsizing run 40's trunk at the tree
stage (40f) or in the ECO stage (40g, 503.1 ps) and 40e with the partitions fed from the tree (40h,
448.7 ps, setup -107 ps on the old reset path) completed the reading. 40e, 40f and 40h overflowed
C1 by 352 to 570 gcells.

Stability
---------

Runs 41s and 42s are runs 41 and 42 with the top's M7 straps 0.128 um (two tracks) further east, a
change that touches no timing but moves every placement and route after the grid stage.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 18 18

   * - Sign-off, func
     - Run 41
     - Run 41s
     - Run 42
     - Run 42s
   * - worst setup, SS
     - +21.7 ps, ``cp_credit_valid`` to ``u_registers.returned_count[3]``
     - +30.8 ps, the same path
     - +25.2 ps, ``u_header.length_queue[2]`` to ``bank_id[48]``
     - +13.6 ps, ``u_header.length_valid[0]`` to ``bank_id[60]``
   * - worst hold, FF
     - +11.8 ps, ``u_setup`` to ``u_broadcast.pkt_data[126]``
     - +11.4 ps, ``u_master.g_fetch[1]`` to ``g_fetch[2]``
     - +3.2 ps, ``u_header.slot_last[19]`` to ``slot_last[67]``
     - -3.6 ps, ``u_setup`` to ``u_broadcast.pkt_data[6]`` (55 endpoints)
   * - global route, gcells over (C1 / C2)
     - 1,854 (148 / 119)
     - 1,975 (83 / 72)
     - 599 (20 / 0)
     - 2,730 (56 / 55)
   * - ECO's own hold at FF
     - +15 ps
     - +15 ps
     - +4 ps
     - +1 ps

The worst paths moved by 9 ps of setup and 0.4 ps of hold in the base, and by 12 ps and 7 ps in
the strip, within the tens of picoseconds asked, but run 42s misses hold by 3.6 ps on the setup
partition's packet into ``u_broadcast``, so the strip's hold is not stable at sign-off. In both strip
runs the ECO stage's hold repair stopped short of its 15 ps (``Unable to repair all hold checks
within margin``): ``u_broadcast`` stands in C1, whose rows are 96.7% full after the repair, and no
hold cell found room there. Neither pair kept C1 and C2 free of global-route overflow. The figures
are from ``signoff run --only slack`` on each layout.

Not done
--------

C1 and C2 are not free of global-route overflow in either revision (run 41: 148 and 119 gcells, run
42: 20 and 0, and their stability runs as above), and the overflow still swings between layouts that
differ in no timing. In every run the router stops after 16 to 18 rounds, once no gcell edge is short
of real tracks, so the overflow against the adjusted capacity is what remains at that point; every
such layout routed with no violation. The strip's mean clock arrival is 28 ps over the base's, 8 ps
over the aim. The strip's sign-off hold of +3.2 ps is the thinnest figure of both tops, and its
stability run misses hold by 3.6 ps, because C1 has no room left for the ECO's hold cells. The setup
packet's repair buffers were not cut.
