Top routability
==============

The top's first global route (runs 14 and 15) left 17% of the base die over capacity. The runs
below looked for the cause and tried the fixes that the floorplan allows. Each figure is the
router's own share of the die that asks for more than detailed routing can fill (GRT-9012), from
a global route of the placed top with the flow's layer adjustments, before the clock tree. The
exploratory runs (16a to 16p) were made on copies of the flow scripts in a scratch folder, one
change at a time, and only the change that was kept is in the flow.

Triangle ports
--------------

The setup partition stood on the die's west edge, so no port could be placed at its triangle pins.
The pin placer moved every ``tri_*`` port to the south strip's west end instead::

   [INFO PPL-0070] Pin tri_data[0] placed at (0.04um, 9.85um) instead of (0.00um, 165.38um).
   Pin was snapped to a routing track, to the manufacturing grid or moved away from blocked region.

From there 130 nets had to climb C1 to pins that no layer below M7 can reach across the partition.
The setup partition now stands 1.296 um off the west edge (20 sites, rounded up to the track step
below), in a gap without rows, and each port sits at the height of its pin. The floorplan check now holds every ``tri_*`` port to within
one M4 track of its pin, and fails the old layout (``0 of 130 tri_* ports face the setup
partition's pins``). The die grows to 338.634 um (strip 331.83 um).

Where the demand is
-------------------

Counting the nets whose pins lie on both sides of a line across the die at x = 100 um, between C1
and C2, gave about 800 on the old placement, 263 of them the packet to ``u_bin1`` and ``u_bin3``.
That line crosses only the middle channel (8.1 um) and the south strip (10 um), whose horizontal
layers hold some 540 tracks after adjustment. The top's own logic is 3,940 um2 of cells at
placement against the plan's 1,300 um2, with 6,865 registers, and in channels of 10 um a block of
that size spreads along the channel, so its own nets run east and west. The header's 128 ID slots
(2,048 registers and their read multiplexer, 1,195 um2) and the record queues (2,080 registers,
1,142 um2) are the largest parts.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the plan's floorplan
     - Over capacity
   * - 15
     - none
     - 17%
   * - 16a
     - triangle gap, staging macros at the strip's west end, AXI ports beside them, middle channel
       west of C2 without rows except a 5.4 um gap for repeaters
     - 11%
   * - 16b
     - 16a at a placement density of 0.75 in place of 0.9
     - 13%
   * - 16c
     - 16a without the repeater gap
     - 12%
   * - 16d
     - 16c with the staging macros and AXI ports where the plan has them
     - 18%
   * - 16e
     - 16c with the top's M7 straps every 10.8 um in place of 5.4 um
     - 11%
   * - 16f
     - 16c with 10% of each layer held back in place of 15 to 25%
     - 12%
   * - 16g
     - 16c with the header and broadcast held in C1 and the south strip's west end, everything
       else east of it, staging macros east of C2 (cells named by module at synthesis)
     - 7%
   * - 16h
     - 16g with the packer, staging and AXI master in a third region in the middle
     - 19%
   * - 16i
     - 16g with the staging macros at the east end
     - 8%
   * - 16j
     - 16g with the staging macros at the west end
     - 12%

Routing over the partitions
---------------------------

Over a partition the top has only M7, which is vertical. With the partitions' M6 blockage taken
out of their abstracts (16k), the floorplans of 16a and of the plan with the triangle gap both
routed with every crowded gcell edge still holding free tracks. Giving the top only part of M6 did
not serve:

.. list-table::
   :header-rows: 1

   * - Run
     - M6 over a bin partition open to the top
     - Over capacity
   * - 16k
     - all of it
     - none (48 to 134 gcell edges over the adjusted capacity, all with free tracks)
   * - 16l
     - a corridor between the bank rows (y = 25 to 52 um of the partition)
     - 7%
   * - 16m
     - bands of 10 um along the south and north edges
     - 6%
   * - 16n
     - all but the M6 wires of the routed partition
     - 8%

The bin partition cannot give M6 up as it stands. Routed on M2 to M5, its detailed route stopped
with 2,375 violations (1,718 with the banks' keep-out widened to 4.32 um, run 16o), almost all on M4
at the banks' pin edges and corners, where the traffic between the tester, the banks and the
coders had crossed the banks on M6. With M6 kept out of 10 um bands at its edges (16p) it stopped
at 3,586::

   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over
   g_bank\[2\].u_bank.u_ram.u_macro)

Decision
--------

The flow keeps the triangle gap, the middle channel west of C2 without rows, the staging macros
east of C2 with the AXI ports just west of them, and the placement of 16g: synthesis names every
cell of the top after its module, and global placement holds the header and broadcast west and the
rest east, in regions that are taken away again before detailed placement so that later buffers
can go anywhere. That brings the overflow from 17% to 7%, which does not close.

The top is therefore carried through detailed routing to GDS with its overflow and router
violations (``DIRTY_ROUTE=1``), so that the sign-off's misses can be counted, and its routing stays
open. A routable top needs one of two changes, both to be reviewed as architecture:

- less of the top's logic in the channels, chiefly by moving the ID slots of the header into the
  setup partition, which holds the IDs first (the setup partition would widen by about 14 um at
  its 51% utilization);
- or bin partitions that leave M6 free near their south and north edges, which needs their banks
  off those edges.
