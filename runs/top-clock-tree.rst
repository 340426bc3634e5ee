Top clock tree and first global route
=====================================

Run 14 took ``binner-base`` from placement through the clock tree and into global route. The
partitions were the routed ones of run 13, with their timing views unchanged.

Clock tree
----------

The partitions' clock pins read as macro clock pins, so the script's memory step took them off
before the tree and put them back on the root net after it. The port's driver then took some
90 fF of wire to all five, the slew at ``u_setup/clk`` was 861 ps (its view allows 318 ps), and the
root buffer alone took 197 ps. The registers of the top came out at 776 to 815 ps, while the
partitions' pins were at 137 to 245 ps, with their own insertion delay of 286 to 297 ps (the
``max_clock_tree_path`` arcs of their SS views) still to come.

::

  6   93.63  764.05  146.70  146.70 ^ clk (in)
  1   14.26   54.60  197.19  343.89 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
              861.02  136.51 1209.18 ^ u_setup/clk (setup_partition)
                             -102.75   slack (VIOLATED)

The clock tree script now takes the partitions' clock pins off the net ahead of the memories and
builds the register tree without them. Each partition then gets a buffer of its own beside its pin,
fed from the tree net whose arrival plus the partition's insertion delay comes closest to the mean
arrival at the top's registers. The staging SRAMs go back on their gates as in the partitions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partitions on the root
     - Partitions on own buffers
   * - WNS at SS (ps)
     - -103
     - -23
   * - TNS at SS (ns)
     - -3.52
     - -0.071
   * - Worst hold at FF (ps)
     - +1
     - +1
   * - ``clk`` registers, arrival (ps)
     - 776 to 815
     - 576 to 611
   * - ``clk`` register skew (ps)
     - 40
     - 35
   * - ``ring_clk`` registers, arrival (ps)
     - 311 to 320
     - 311 to 318
   * - Partition pins, arrival (ps)
     - 137 to 245
     - 142 to 228
   * - Cell area (um2)
     - 4,983
     - 4,668

The worst path left is ``tri_valid`` into ``u_setup`` (-23 ps). The partitions were hung against
the register mean before timing repair (512 ps), which later moved it to 599 ps, so the partitions
are clocked some 80 ps early and the input budget into the setup partition pays for it. Choosing
the feeds again after setup repair did not help, because the tree has no net between its first
levels and its leaves near the partitions: all five stayed on ``clkbuf_1_0_0_clk``, hold repair
then undid part of the setup repair, and WNS fell to -55 ps (TNS -1.3 ns). That step was taken out.

Global route
------------

Global route with signals on M2 to M7 overflowed on both directions over the whole die. The
congestion report stops at 10,000 markers a direction, and the worst gcells are in the south strip
near y = 6.5 um, where horizontal demand is over four times the capacity::

  violation type: Horizontal congestion
  comment: capacity:14 usage:89 congestion:75
  bbox = (235.9800, 6.2700) - (236.5500, 6.8400) on Layer -

The router's own summary puts the demand on the horizontal layers (M2 65%, M4 73%, M6 80% of
their tracks after adjustment) while M7 is at 20%::

  17% of the die asks for more than detailed routing can fill, up to 320% near (43.3, 53.6) um.

Of the 10,000 horizontal markers after repair, 5,811 lie in the south strip and 3,138 in the
channels. The
vertical ones lie mostly over the bin partitions, where the partitions' abstracts leave the top no
layer below M7. A second global route on the same clock tree, with 5% held back on every layer in
place of 15 to 25%, still left 18% of the die over capacity (up to 301%), so the layer adjustment
is not what decides the overflow. The horizontal demand of the south strip and the channels
exceeds their tracks, and the cure lies in the floorplan or in where the top's logic is placed,
not in the route stage.

Repair on those estimates then added some 22,500 cells (50,568 in all, 23.5% of them SLVT) and
ended at -1,212 ps of setup and -154 ps of hold. The stage stopped on its overflow check, so no
``8_grt.odb`` was written and detailed routing was not tried.

Run 15
------

The top's global route now stops on overflow before repair, with the stage's figures taken on the
unrepaired route, so a failing top costs under two minutes in place of fifteen. Both revisions
went through it with the clock tree above.

.. list-table::
   :header-rows: 1

   * - Figure
     - binner-base
     - binner-strip
   * - Placement WNS at SS (ps)
     - +52
     - +75
   * - Clock tree WNS / TNS at SS
     - -23 ps / -0.071 ns
     - -97 ps / -1.94 ns
   * - Clock tree worst hold at FF (ps)
     - +1
     - +1
   * - ``clk`` registers, arrival and skew (ps)
     - 565 to 608, 35
     - 570 to 593, 24
   * - ``ring_clk`` registers, arrival and skew (ps)
     - 311 to 318, 7
     - 330 to 340, 11
   * - Partition pins, arrival (ps)
     - 142 to 228
     - 88 to 138
   * - Global route markers (H + V, capped)
     - 10,000 + 1,436
     - 10,000 + 2,586
   * - Share of the die over capacity
     - 17.3%
     - 26.8%
   * - WNS / worst hold before repair
     - -557 / -121 ps
     - -576 / -320 ps
   * - Cell area (um2)
     - 4,668
     - 4,824

The strip's worst path is again ``tri_valid`` into ``u_setup`` (-97 ps), whose pin is fed from the
root buffer and clocked about 160 ps ahead of the register mean less its insertion delay. Its
tightest gcell reads 431% (38.8, 44.5 um, in channel C1, which the strip narrows to 8 um).

Neither revision was routed in detail, and no final layout of a top exists. The final stage now
streams the partitions' GDS in under the top's, but that merge has not run.
