Release 1.3: the strip's stepping laid out again
================================================

Run 45 is the strip top of release 1.3, laid out from the patched RTL of release 1.2 by the flow of
commit ``1d50cc8``, and run 45s its stability run, the same flow with the top's M7 straps 0.128 um
(two tracks) east (``M7_STRAP_SHIFT=0.128``). Runs 45a to 45k were made on the way, in the build and
in copies of the checkout, each from the synthesized patched netlist. The plan and the cause that it
answers are in the strip's floorplan note, section Plan, and its review in the design review (M4).
Sign-off figures come from ``signoff run ... --only slack,electrical,clocks`` on each layout; the
others are the flow's own reports and ``make repair-census``.

Cause
-----

In run 42 the setup packet took 2,326 of the top's 7,716 added buffers, 1,417 of them in C1:

.. code-block:: text

   slew and load   C1 675  C2 576  south strip 191  elsewhere 52   1,494
   setup           C1 286  C2 10   south strip 29   elsewhere 12     337
   hold            C1 442                           elsewhere 35     477

The hold cells stood on the leg from the setup partition's pins into ``u_broadcast``, whose gated
clock came 512 ps after the root, and the slew and setup buffers on the trees from the netlist's
INVx1 behind each register bit to the four partitions' pins, 385 um of wire, which the repair split
at nearly every pin. The packet reached ``u_bin1`` with 475 ps of setup slack. C1's rows held
1,131 um2 of cells (96.7%), 741 um2 of it the header logic.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Run
     - Change
     - Result
   * - 45a
     - C1 9.126 um, the header's region to 134 um, wire estimates on M4 and M5
     - at placement 2,055 packet buffers (run 42: 1,662); global route 3,502 gcells over, 2,093 in
       the south strip
   * - 45b
     - estimates on M6 and M7
     - 1,859 packet buffers at placement, 3,051 setup buffers
   * - 45c
     - a repeater for each bit in C2, left to the repair
     - the repair rebuilt the trees: 2,050 packet buffers at placement
   * - 45d
     - the same repeaters kept from the repair, the packet's inverters in the west region
     - 301 packet buffers at placement; global route 412 gcells over in C2 with the header's
       region as in run 42, 76 with it to 134 um
   * - 45e
     - no repeater, an INVx13 on all four pins of a bit
     - global route 288 gcells over, none in C1 and C2; after routing 495 pins over the slew limit,
       which the repair could not mend on kept nets; the record queues' gates fed one by one missed
       hold by up to 24 ps between entries
   * - 45f
     - two BUFx4 a bit in C1, one for each east leg; the header's region as if C1 held three
       quarters; the broadcast 120 ps ahead, each queue on one feed
     - sign-off setup +38.4 ps, hold +12.9 ps; 1,292 packet buffers, 664 of them hold cells on the
       legs into ``u_bin0`` and ``u_bin2``; clock mean 440.7 ps against the base's 482 ps
   * - 45g
     - broadcast 80 ps ahead, delay buffers at the root
     - +22.1 ps, +13.0 ps; mean 498.8 ps; its stability run reached 347 ps of slew on one BUFx4 leg
   * - 45h
     - broadcast 40 ps ahead, root aimed 10 ps short of the base
     - setup -2.7 ps on ``axi_wready`` into the AXI master; 185 and 57 bits with hold cells
   * - 45i
     - broadcast 60 ps ahead, BUFx6f legs, spare islands fixed right after global placement
     - global route 2,183 gcells over, 74 in C1; its stability run 123
   * - 45j
     - the placement spread again around the spares
     - 186 gcells over; sign-off hold +7.4 ps on ``scan_en`` into ``u_broadcast.pkt_valid``
   * - 45k
     - spare flops as scan flops, ``scan_en`` in the routed hold repair; repair to 20 ps of setup
     - +16.2 ps, +11.7 ps and its stability run +62.8 ps, +10.0 ps, but port skew 58 ps at
       ``u_broadcast.pkt_data[0]``, which closed chain 21 (limit 47 ps); C1 and C2 free of
       overflow in both
   * - 45l
     - no broadcast register opens or closes a chain
     - C1 18 gcells over in one layout, none in its stability run
   * - 45
     - the header's region as if C1 held 65%
     - see below

Runs 45a and 45b changed the wire estimate, which moved the repair's buffers but did not cut them:
its slew repair splits a long tree at its pins whatever the wire costs. A planned topology that the
repair may not touch is what removed them (45d to 45f), and the lead of the broadcast register's
clock then decides on which leg the remaining hold cells go (45f to 45h).

Run 45 against run 42
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 42
     - Run 45
     - Run 45s
   * - sign-off setup at SS
     - +25.2 ps
     - +45.7 ps
     - +33.7 ps
   * - sign-off hold at FF
     - +3.2 ps
     - +12.8 ps
     - +12.1 ps
   * - routed hold repair, own figure
     - +4 ps, unable to repair
     - +15.2 ps
     - +15.0 ps
   * - global route over capacity (C1 / C2 / top)
     - 20 / 0 / 599
     - 2 / 0 / 679
     - 2 / 0 / 606
   * - setup packet buffers
     - 2,326
     - 612
     - 647
   * - C1 after repair
     - 96.7%
     - 77.1%
     - 78.8%
   * - fullest other channel after repair
     - 77.0% (south strip)
     - 84.5% (middle channel)
     - 86.4% (middle channel)
   * - added buffers and inverters
     - 7,716
     - 6,628
     - 7,346
   * - ``clk`` register mean at SS (base 482.0 ps)
     - 509.7 ps
     - 470.0 ps
     - 481.3 ps
   * - ``clk`` register spread at SS (base 51.1 ps)
     - 103.9 ps
     - 170.2 ps
     - 234.9 ps
   * - spare cells
     - none
     - 14 islands, 210 cells
     - 14 islands

Release 1.2's strip top, run 44, is run 42 with 26 cells added, and its sign-off read +25.2 ps and
+3.2 ps as run 42's did. The packet's 612 buffers are the 526 planned repeaters, 56 hold cells and 30 others. The means are
read from the final clock tree reports, over every ``clk`` register of the top; ``make
port-clocks-binner-strip`` reads 450.7 ps for run 45 and 449.7 ps for the base's run 43 over their
port registers.

Not met or not checked
----------------------

- C1 holds 2 gcells over the global route's adjusted capacity in run 45 and in run 45s, each by one
  track and with free tracks, both of header nets at y = 72 um. Run 45k's pair had none, run 45l 18,
  and the count follows changes that touch no channel. Every layout routed with no violation.
- Run 45s's middle channel is 86.4% full after repair, over the 85% aim, where run 45's is 84.5%.
- The record queues' feeds are judged on placement estimates. In run 45, queue 1's registers came
  534 ps after the root against 470 ps for the mean, because its feed's wire went round the middle
  channel; queue 3 was left on the tree. The latest register of run 45s is a queue 0 entry at
  647 ps.
- The routed hold repair reached 15.2 ps in run 45 and 15.0 ps in run 45s, with no line that it
  was unable to repair. Run 45k's had logged RSZ-0064 in its first rounds before it reached 15.1 ps.
- Flat timing was run on run 45 alone, not on run 45s.
