Runs
====

Every layout run of the project, newest last. WNS and TNS are setup at SS with 5% OCV, 30 ps of
uncertainty and ideal clocks, as the placement stage reports them (``build/DESIGN/reports/6_place.rpt``).
Hold, overflow and DRC have no figure before the clock tree and routing. Area is the standard-cell
area with taps, in um2. Figures that involve the SRAM macros are estimates.

.. list-table::
   :header-rows: 1
   :widths: 4 18 12 10 10 8 10 28

   * - Run
     - Design
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Util. (%)
     - Area
     - Change that the run tested
   * - 1
     - bin_partition
     - placement
     - +10
     - 0
     - 59.1
     - 3,360
     - first floorplan at 132 x 71.5 um, one shared record coder
   * - 2
     - bin_partition
     - placement
     - -23
     - -0.043
     - 64.9
     - 3,956
     - four coders, 132 x 71.5 um
   * - 2
     - setup_partition-base
     - placement
     - -93
     - -0.264
     - 44.3
     - 2,185
     - 40.8 x 151 um
   * - 3
     - bin_partition
     - placement
     - +5
     - 0
     - 55.9
     - 3,957
     - outline 141.966 x 77.22 um
   * - 3
     - setup_partition-base / strip
     - placement
     - +8 / -36
     - 0 / -0.282
     - 51.2 / 56.1
     - 2,196
     - outline 32.94 / 30.024 x 162.54 um
   * - 4
     - bin_partition
     - placement
     - +20
     - 0
     - 56.0
     - 3,968
     - BINS_PER_CYCLE 4
   * - 4
     - setup_partition-base / strip
     - placement
     - -28 / -92
     - -0.165 / -0.405
     - 52.0 / 57.1
     - 2,244
     - B x ymin started a stage earlier
   * - 4
     - binner-base / strip
     - placement
     - -349 / -814
     - -5.0 / -109.4
     - 
     - 3,858 / 3,949
     - first top placements
   * - 5
     - bin_partition
     - placement
     - +2
     - 0
     - 56.2
     - 3,983
     - synthesis with a late derate of 10%
   * - 5
     - setup_partition-base / strip
     - placement
     - -11 / -13
     - -0.027 / -0.066
     - 51.0 / 56.0
     - 2,243
     - outline 33.642 / 30.618 um
   * - 5
     - binner-base / strip
     - placement
     - -134 / -163
     - -2.2 / -6.6
     - 
     - 4,004 / 4,055
     - header slice, scan_out budget in func
   * - 6
     - binner-base / strip
     - placement
     - -114 / -265
     - -0.85 / -4.5
     - 
     - 4,099 / 4,131
     - ID banks read a cycle ahead
   * - 7
     - bin_partition
     - placement
     - +33
     - 0
     - 56.2
     - 3,987
     - setup repair at placement
   * - 7
     - setup_partition-base / strip
     - placement
     - +34 / +18
     - 0 / 0
     - 51.0 / 55.9
     - 2,242 / 2,239
     - setup repair at placement
   * - 7
     - binner-base / strip
     - placement
     - +59 / +67
     - 0 / 0
     - 
     - 4,027 / 4,032
     - top placement density 0.9, setup repair at placement

   * - 7a
     - binner-base / strip
     - placement
     - +55 / +67
     - 0 / 0
     -
     - 4,027 / 4,031
     - scan_out budget of 94 ps in func; partitions as in run 7, figure for figure

The top's utilization counts the partitions as macros and has no target. Runs 1 to 7 are on the
commits from ``0d79b24`` (run 2) to ``d910492`` (run 7) and ``14d8cc8`` (run 7a, from an empty build
folder, which repeated run 7's partition figures exactly); run 1 is on the first RTL of the bin
partition. The record of these runs is runs/placement.rst.

Runs 8 to 13 carry the partitions from placement through the clock tree, global and detailed
routing to the final layout. WNS and TNS are setup at SS, on global-route estimates at the global
route and on extracted wires after detailed routing. Hold is the worst slack at FF with 8 ps of
uncertainty, and the repairs aim 10 ps past it. Overflow counts gcells over capacity after global
route, and DRC the detailed router's own violations. Area is the standard-cell area with taps,
before fill. The records are runs/macro-pin-access.rst, runs/setup-clock-gate.rst,
runs/layer-adjustment.rst and runs/bin-partition-signoff.rst. Runs 14 and 15 take the tops into the
clock tree and global route (runs/top-clock-tree.rst). Their overflow counts are capped at 10,000
markers a direction by the congestion report.

.. list-table::
   :header-rows: 1
   :widths: 4 18 12 8 8 8 8 8 10 24

   * - Run
     - Design
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Change that the run tested
   * - 8
     - bin_partition
     - clock tree
     - +6
     - 0
     - +10
     -
     -
     - 4,186
     - first clock tree, memory clock pins off the tree
   * - 8
     - bin_partition
     - global route
     - +12
     - 0
     - +11
     - 0
     -
     - 4,244
     - 25% of every layer held back
   * - 8
     - bin_partition
     - detailed route
     -
     -
     -
     -
     - stopped
     -
     - 71 bank pins without access (DRT-0073)
   * - 9
     - bin_partition
     - detailed route
     -
     -
     -
     -
     - 165
     -
     - north banks on the M4 track step
   * - 9
     - setup_partition-base
     - global route
     - -21
     - -0.021
     - +10
     - 4
     -
     - 2,448
     - first clock tree and global route
   * - 10
     - bin_partition
     - detailed route
     - +15
     - 0
     - +10
     - 0
     - 0
     - 4,271
     - east bank column clear of the M5 straps
   * - 10
     - setup_partition-base
     - global route
     - -21
     - -0.021
     - +10
     - 0
     -
     - 2,448
     - M3 and M5 keep 85% of their tracks
   * - 11
     - setup_partition-base
     - detailed route
     - +4
     - 0
     - +10
     - 0
     - 172
     - 2,448
     - useful skew at the FIFO word gate (global route figures)
   * - 12
     - bin_partition
     - final
     - +15
     - 0
     - +10
     - 0
     - 0
     - 4,322
     - port buffers, scan_en hold repair, 20% slew margin
   * - 12
     - setup_partition-base
     - final
     - +17
     - 0
     - +11
     - 0
     - 0
     - 2,483
     - FIFO clear of the M5 straps, as run 12 of the bin partition
   * - 12
     - setup_partition-strip
     - final
     - +19
     - 0
     - +9
     - 0
     - 0
     - 2,502
     - first route of the strip revision

   * - 13
     - bin_partition
     - final
     - +14
     - 0
     - +11
     - 0
     - 0
     - 4,329
     - slew repair on the scan_en tree, M2 rails in the grid
   * - 13
     - setup_partition-base
     - final
     - +15
     - 0
     - +10
     - 0
     - 0
     - 2,488
     - as run 13 of the bin partition
   * - 13
     - setup_partition-strip
     - final
     - +16
     - 0
     - +10
     - 0
     - 0
     - 2,495
     - as run 13 of the bin partition

   * - 14
     - binner-base
     - clock tree
     - -23
     - -0.071
     - +1
     -
     -
     - 4,668
     - partitions hung on buffers of their own after the register tree
   * - 14
     - binner-base
     - global route
     - -1,212
     - -1,202
     - -154
     - 20,000
     -
     - 7,337
     - first top global route, signals on M2 to M7 (stopped on overflow)
   * - 15
     - binner-base / strip
     - clock tree
     - -23 / -97
     - -0.071 / -1.94
     - +1 / +1
     -
     -
     - 4,668 / 4,824
     - run 14's tree on both revisions
   * - 15
     - binner-base / strip
     - global route
     - -557 / -576
     - -131 / -203
     - -121 / -320
     - 11,436 / 12,586
     -
     - 4,668 / 4,824
     - stop on overflow ahead of repair (figures unrepaired)

   * - 16
     - binner-base
     - global route
     -
     -
     -
     - 7%
     -
     - 3,939
     - exploratory global routes of the placed top, 17% to 7% of the die over capacity
       (runs/top-routability.rst; the column gives the share of the die)
   * - 17
     - bin_partition
     - final
     - +14
     - 0
     - +9
     - 0
     - 0
     - 4,322
     - setup repair after the tree keeps port buffers
   * - 17
     - setup_partition-base / strip
     - final
     - +2 / +16
     - 0 / 0
     - +10 / +10
     - 0 / 0
     - 0 / 0
     - 2,486 / 2,506
     - as run 17 of the bin partition; the buffer on ``tri_valid`` stays
   * - 18
     - binner-base
     - clock tree
     - -449
     - -37.1
     - +1
     -
     -
     - 4,846
     - triangle gap, blocks on the track step, placement by module (16g)
   * - 18
     - binner-base
     - global route
     - -776
     - -350
     - -280
     - 16,696 (34%)
     -
     - 4,846
     - unrepaired (``DIRTY_ROUTE=1``)
   * - 18
     - binner-base
     - final
     - -364
     - -39.6
     - -92
     -
     - 190,238
     - 4,846
     - detailed route with its violations, to GDS; first whole sign-off (runs/top-first-pass.rst)
   * - 19
     - binner-strip
     - global route
     - -896
     - -534
     - -352
     - 20,000 (40%)
     -
     - 5,066
     - stopped on overflow; strip pins equal the base's
   * - 22f
     - bin_partition
     - final
     - +13
     - 0
     - +10
     - 0
     - 0
     - 4,329
     - M6 for signals only over the banks and 3 um beside their pin edges (runs/top-second-pass.rst)
   * - 22g
     - setup_partition-base / strip
     - final
     - +3 / +5
     - 0 / 0
     - +11 / +9
     - 0 / 0
     - 0 / 0
     - 2,489 / 2,508
     - M6 for signals only over the FIFO and beside its pin edges
   * - 23
     - binner-base
     - global route
     - -280
     - -13.8
     - -30
     - 381
     -
     - 4,332
     - partitions' M6 open to the top, partition and staging clock feeds (unrepaired)
   * - 23
     - binner-base
     - final
     -
     -
     -
     -
     - 3,867
     - 4,332
     - first whole sign-off of a top whose extraction runs
   * - 24
     - binner-base
     - final
     - -160
     - -7.05
     - -11
     - 1,361
     - 5,674
     - 4,375
     - staging gate through a buffer, late port buffers, M8 every 10.8 um
   * - 25
     - binner-base
     - final
     - -160
     - -5.42
     - -23
     - 1,046
     - 3,452
     - 4,294
     - AXI ports 53 um west of the staging macros; the layout of the second whole sign-off
   * - 27
     - binner-base
     - global route
     - -249
     - -15.2
     - -54
     - 1,228
     -
     - 4,265
     - run 25 with the top row under the north ports cut (unrepaired)
   * - 27
     - binner-base
     - final
     - -170
     - -3.50
     - -35
     -
     - 3,450
     - 4,265
     - the layout of the third whole sign-off (runs/top-second-pass.rst)
   * - 28
     - binner-strip
     - global route
     - -331
     - -56.5
     - -114
     - 4,456
     -
     - 4,375
     - run 27's flow on the strip revision (unrepaired)
   * - 29
     - binner-base
     - global route
     - -467
     - -47.2
     - -24
     - 2,607
     -
     - 4,324
     - run 27 with the rail stacks' V6 arrays at 78 nm; placement came out otherwise (unrepaired)
   * - 29
     - binner-base
     - final
     - -315
     - -28.1
     - -12
     -
     - 3,912
     - 4,324
     - the layout of the fourth whole sign-off of a top, stopped before DRC; the pitch was taken back
   * - 30
     - binner-strip
     - global route
     - -157
     - -18.4
     - -70
     - 4,105
     -
     - 4,288
     - run 29's flow on the strip revision (unrepaired)
   * - 31a
     - binner-base
     - detailed route
     - -247
     - -10.3
     - -25
     - 1,298
     - 106
     - 4,301
     - partitions' blockages at each layer's minimum width (probe)
   * - 31b
     - binner-base
     - detailed route
     - -203
     - -7.1
     - -35
     - 1,294
     - 182
     - 4,358
     - 72 nm holes at the pins in place of 31a (probe)
   * - 31c
     - binner-base
     - detailed route
     - -497
     - -34.0
     - -22
     - 20,000
     - 208,215
     - 5,097
     - 31a repaired after global route without crosstalk cures (probe)
   * - 31e
     - binner-base
     - detailed route
     - -403
     - -30.4
     - -1
     - 5,928
     - 23,629
     - 4,659
     - minimum-width rail stacks, 78 nm cuts, repair after global route (probe)
   * - 31g
     - binner-base
     - detailed route
     - -136
     - -1.3
     - -10
     - 517
     - 0
     - 4,283
     - 31e's placement without repair after global route (probe)
   * - 31m
     - binner-base
     - detailed route
     - +25
     - 0
     - -24
     - 2,048
     - 0
     - 4,312
     - run 33's placement, 100 ps of setup in hand at the tree (probe)
   * - 31n
     - binner-base
     - detailed route
     - +7
     - 0
     - +9
     - 88
     - 0
     - 4,690
     - 31m and 30 ps of hold in hand (probe)
   * - 31o
     - binner-base
     - detailed route
     - -15
     - -0.02
     - -13
     - 843
     - 22,544
     - 4,744
     - full rail stacks with V6 set to 46 nm (probe)
   * - 31p
     - binner-base
     - detailed route
     - -89
     - -0.52
     - +10
     - 2,132
     - 32
     - 4,704
     - staging memories' own straps cut short of their pins (probe)
   * - 31q
     - binner-base
     - detailed route
     - -138
     - -1.42
     - -6
     - 1,452
     - 32
     - 4,703
     - 31p with M7 straps every 2.7 um (probe)
   * - 31r
     - binner-base
     - detailed route
     - -232
     - -6.7
     - +4
     - 414
     - 0
     - 4,722
     - run 34's flow with M9 supply pins from the grid generator (probe)
   * - 32
     - binner-base
     - detailed route
     - -212
     - -8.4
     - -16
     - 2,358
     - 0
     - -
     - 31g's changes in the flow, merge word clock 120 ps late
   * - 33
     - binner-base
     - final
     - -216
     - -8.0
     - -4
     - 2,491
     - 0
     - 4,328
     - merge word clock 50 ps late; fifth whole sign-off of a top
   * - 33
     - binner-strip
     - final
     - -123
     - -3.2
     - -34
     - 76
     - 0
     - 4,338
     - run 33's flow on the strip revision
   * - 34
     - binner-base
     - final
     - +7
     - 0
     - +9
     - 88
     - 0
     - 4,690
     - 100 ps of setup and 30 ps of hold in hand at the tree, M9 supply pins
   * - 34
     - binner-strip
     - detailed route
     - -106
     - -
     - -10
     - 874
     - 0
     - -
     - run 34's flow on the strip revision
   * - 35
     - binner-base
     - final
     - +13
     - 0
     - +10
     - 195
     - 0
     - 4,693
     - scan_en's tree repaired on global-route estimates; sixth whole sign-off of a top
   * - 35
     - binner-strip
     - final
     - -119
     - -1.9
     - -20
     - 931
     - 0
     - 4,774
     - run 35's flow on the strip revision
   * - 36a
     - binner-base
     - detailed route
     - -112
     - -
     - +5
     - 115
     - 0
     - -
     - rail stacks' V1 arrays with 41 nm end caps, set in the grid stage (probe)
   * - 36
     - binner-base
     - final
     - +13
     - 0
     - +10
     - 195
     - 0
     - 4,693
     - run 35 with the V1 end caps set in the final stage; seventh whole sign-off of a top
   * - 36
     - binner-strip
     - final
     - -119
     - -1.9
     - -20
     - 931
     - 0
     - 4,774
     - run 36's flow on the strip revision; first whole sign-off of the strip top
   * - 37a
     - binner-strip
     - global route
     - -871
     - -76.4
     - -7
     - 6,296
     - -
     - -
     - run 36 netlist; a second M7 strap of the lone net beside each channel's partition edge
   * - 37b
     - binner-strip
     - detailed route
     - -222
     - -1.2
     - -6
     - 529
     - 1
     - 4,718
     - run 36 netlist; no channel straps, tree of BUFx8 and up, tip margins in the abstracts
   * - 37c
     - binner-strip
     - detailed route
     - -173
     - -3.7
     - -13
     - 1,890
     - 583
     - 4,677
     - as 37a with the straps 2 um from the edges; static drop 1.27% and 1.19%
   * - 37d
     - binner-base
     - global route
     - -383
     - -15.7
     - -10
     - 178
     - -
     - -
     - run 36 netlist; channel straps at the partitions' edges
   * - 37e
     - binner-base
     - detailed route
     - -17
     - -0.1
     - -16
     - 1,488
     - 0
     - 4,693
     - run 36 netlist; channel straps 2 um from the edges; static drop 1.41% and 0.84%
   * - 37f
     - binner-base
     - detailed route
     - -9
     - 0
     - -11
     - 966
     - 0
     - 4,854
     - new RTL (merge select stage, header parallel reads); tree for 40 ps; strip stopped at global route, -339 ps, 4,261 gcells
   * - 37g
     - binner-base
     - hold ECO
     - -10
     - 0
     - +8
     - 966
     - 0
     - 4,928
     - 37f with hold repaired on the routed database: 154 endpoints, 896 cells, routed clean
   * - 37h
     - binner-base
     - detailed route
     - -53
     - -1.5
     - -7
     - 31
     - 0
     - 4,876
     - placement density 0.8; strip overflowed M6 over the setup partition by 7,993 tracks at global route
   * - 37i
     - binner-strip
     - global route
     - -158
     - -15.7
     - -54
     - 3,766
     - -
     - -
     - west region sized to 70% fill along the south strip (81.7 um)
   * - 37l
     - binner-base
     - hold ECO
     - +7
     - 0
     - +9
     - 828
     - 0
     - 4,873
     - run 37 without the channel straps, a change that touches no timing
   * - 37
     - binner-base
     - hold ECO
     - +22
     - 0
     - +17
     - 920
     - 0
     - 4,856
     - leaves of BUFx8 and up, scan chains by clock gate, hold ECO stage; whole sign-off in runs/top-fourth-pass.rst
   * - 38
     - binner-strip
     - hold ECO
     - +2
     - 0
     - +8
     - 2,651
     - 0
     - 4,911
     - the same flow on the strip revision
   * - 39a
     - binner-strip
     - global route
     - -320
     - -47.3
     - -159
     - 9,078
     - -
     - 4,517
     - the header as one arm along the south strip, C1 left to the broadcast
   * - 39b
     - binner-strip
     - global route
     - -125
     - -2.7
     - -26
     - 1,913
     - -
     - 4,857
     - rows in the west 90 um of the middle channel, the header and broadcast in C1 and there
   * - 39c
     - binner-strip
     - global route
     - -862
     - -85.5
     - -21
     - 3,596
     - -
     - 4,983
     - 39b with C1 8.262 um and C2 7.506 um
   * - 39d
     - binner-strip
     - detailed route
     - -104
     - -4.1
     - -16
     - 175
     - 0
     - 4,835
     - C1 8.262 um and C2 7.506 um; none of C1 and C2 over capacity
   * - 39e
     - binner-strip
     - global route
     - -463
     - -63.7
     - -71
     - 3,314
     - -
     - 5,027
     - 39d with the reset registers in the west region
   * - 39f
     - binner-strip
     - detailed route
     - -18
     - 0
     - -10
     - 1,611
     - 0
     - 4,870
     - 39d with the top's wire capacitance estimated 1.6 times higher
   * - 39g
     - binner-strip
     - ECO
     - +12
     - 0
     - +8
     - 23
     - 0
     - 4,847
     - 39d with the tree stage's repair priced for speed, and the routed repair in the ECO; sign-off clock slew 65 ps at one pin
   * - 39h
     - binner-base
     - ECO
     - +5
     - 0
     - +16
     - 52
     - 0
     - 4,857
     - the base with 39g's tree stage and ECO
   * - 39i
     - binner-strip
     - ECO
     - +11
     - 0
     - +8
     - 2,779
     - 0
     - 4,830
     - 39g with the registers held in place while the tree stage legalized its repair
   * - 39
     - binner-base
     - ECO
     - +7
     - 0
     - +16
     - 52
     - 0
     - 4,857
     - the tree stage's repair priced for speed, far clock pins rehomed and the routed repair in the ECO stage
   * - 40
     - binner-strip
     - ECO
     - +11
     - 0
     - +8
     - 23
     - 0
     - 4,847
     - the same flow on the strip revision, with C1 8.262 um and C2 7.506 um
   * - 41a
     - binner-base
     - ECO
     - +6
     - 0
     - +8
     - 1,633
     - 0
     - -
     - the new reset RTL (design review M2) with the flow of run 39
   * - 42a
     - binner-strip
     - detailed route
     - -
     - -
     - -
     - 9,951
     - 10,200
     - -
     - the same on the strip; the tree stage's lifted hold pass chased scan_en's setup through the header (-337 ps)
   * - 41b
     - binner-base
     - ECO
     - +6
     - 0
     - +9
     - 104
     - 0
     - 4,866
     - scan_en's setup left out of the tree stage's lifted hold pass
   * - 42b
     - binner-strip
     - ECO
     - +9
     - 0
     - +9
     - 1,109
     - 0
     - 4,912
     - the same on the strip
   * - 41c
     - binner-base
     - ECO
     - +19
     - 0
     - +8
     - 1,854
     - 0
     - 4,559
     - the tree stage's hold margin at the top from 30 to 10 ps
   * - 42c
     - binner-strip
     - ECO
     - -62
     - -0.370
     - +8
     - 1,153
     - 0
     - 4,630
     - the same on the strip; sign-off setup -47 ps on the header's bank read
   * - 42d
     - binner-strip
     - ECO
     - +11
     - 0
     - +8
     - 982
     - 0
     - 4,560
     - the strip's trunk of BUFx12 with its root at the pin; sign-off VDD drop 1.66% at C2's west end
   * - 42e
     - binner-strip
     - global route
     - -860
     - -
     - -
     - 1,594
     - -
     - -
     - added channel straps 1 um from the partitions, counting only straps that land on the rows; stopped in detailed route
   * - 42f
     - binner-strip
     - grid
     - -
     - -
     - -
     - -
     - -
     - -
     - the same rule at 2 um from the partitions; no room for a VSS strap in C2
   * - 42g
     - binner-strip
     - ECO
     - -2
     - -0.002
     - +2
     - 599
     - 0
     - 4,570
     - C1's VDD column moved and C2's copied after the tree
   * - 41
     - binner-base
     - ECO
     - +7
     - 0
     - +15
     - 1,854
     - 0
     - 4,592
     - the reset copies, scan_en's setup out of the lifted pass, tree-stage hold at 10 ps and the ECO's at 15 ps
   * - 42
     - binner-strip
     - ECO
     - +9
     - 0
     - +4
     - 599
     - 0
     - 4,596
     - the same with the strip's BUFx12 trunk and its C1 and C2 VDD columns placed after the tree
   * - 41s
     - binner-base
     - ECO
     - +25
     - 0
     - +15
     - 1,975
     - 0
     - 4,628
     - run 41 with the M7 straps 0.128 um further east, a change that touches no timing
   * - 42s
     - binner-strip
     - ECO
     - +5
     - 0
     - +1
     - 2,730
     - 0
     - 4,658
     - run 42 with the same change
   * - 43a
     - binner-base
     - functional ECO
     - -52
     - -0.16
     - +15
     -
     - 0
     -
     - new cells aimed at the mean of all their neighbours, new ones included, which strung them 240 um along the south strip
   * - 43b
     - binner-base
     - functional ECO
     - +5
     - 0
     - +15
     -
     - 0
     -
     - cells aimed at the start cells that they connect to; sign-off: 430 nets routed again and 0.388 ns of slew on the wire to the broadcast registers
   * - 43c
     - binner-base
     - functional ECO
     -
     -
     -
     -
     -
     -
     - a repeater on that wire, and every other net under dont_touch while the touched ones route: 364 other nets moved
   * - 43d
     - binner-base
     - functional ECO
     -
     -
     -
     -
     -
     -
     - the touched nets routed first instead: 308 other nets moved
   * - 43e
     - binner-base
     - functional ECO
     - -15
     - 0
     - +14
     -
     - 0
     -
     - every other net near the touched ones held as special wire: 9 other nets moved, but the decode's branch on reg_address[4] slowed the worst path
   * - 43
     - binner-base
     - functional ECO
     - +7
     - 0
     - +14
     -
     - 0
     - 4,595
     - the CONTROL decode taken from the start netlist; release 1.2's base top
   * - 44
     - binner-strip
     - functional ECO
     - -27
     - -0.13
     - -6
     -
     - 0
     - 4,599
     - the same on run 42, which reads -27 and -6 ps at the same stage; release 1.2's strip top
   * - 45a
     - binner-strip
     - global route
     - -136
     - -2.2
     - -89
     - 3,502
     - -
     - -
     - patched RTL; C1 9.126 um, the header's region to 134 um, wire estimates on M4 and M5: 2,055 packet buffers at placement
   * - 45b
     - binner-strip
     - placement
     - +54
     - 0
     - -
     - -
     - -
     - -
     - wire estimates on M6 and M7: 1,859 packet buffers at placement
   * - 45c
     - binner-strip
     - placement
     - +76
     - 0
     - -
     - -
     - -
     - -
     - a repeater for each bit in C2, left to the repair, which rebuilt the trees
   * - 45d
     - binner-strip
     - global route
     - -68
     - -
     - -24
     - 914
     - -
     - -
     - the C2 repeaters kept from the repair: 301 packet buffers at placement; C2 76 gcells over (412 with run 42's header region)
   * - 45e
     - binner-strip
     - global route
     - -48
     - -0.15
     - -48
     - 288
     - -
     - -
     - one INVx13 on a bit's four pins: after routing 495 pins over the slew limit
   * - 45f
     - binner-strip
     - ECO
     - +24
     - 0
     - +15
     - 610
     - 0
     - -
     - two BUFx4 a bit, header region as if C1 held 75%, broadcast 120 ps ahead: sign-off +38.4 and +12.9 ps, 664 hold cells on the packet
   * - 45g
     - binner-strip
     - ECO
     - +8
     - 0
     - +14
     - 165
     - 0
     - -
     - broadcast 80 ps ahead, root delay: sign-off +22.1 and +13.0 ps, mean 498.8 ps
   * - 45h
     - binner-strip
     - ECO
     - +7
     - 0
     - +15
     - 127
     - 0
     - -
     - broadcast 40 ps ahead: sign-off setup -2.7 ps on axi_wready
   * - 45i
     - binner-strip
     - ECO
     - +13
     - 0
     - +15
     - 2,183
     - 0
     - -
     - broadcast 60 ps ahead, BUFx6f legs, spare islands fixed after global placement
   * - 45j
     - binner-strip
     - ECO
     - +9
     - 0
     - +15
     - 186
     - 0
     - -
     - the placement spread again around the spares: sign-off hold +7.4 ps on scan_en
   * - 45k
     - binner-strip
     - ECO
     - +22
     - 0
     - +15
     - 1,028
     - 0
     - -
     - scan spares, scan_en in the routed repair, 20 ps of setup in hand: sign-off +16.2 and +11.7 ps, port skew 58 ps
   * - 45l
     - binner-strip
     - global route
     - -282
     - -
     - -69
     - 2,168
     - -
     - -
     - no broadcast register at a chain's end: C1 18 gcells over
   * - 45
     - binner-strip
     - ECO
     - +41
     - 0
     - +15
     - 679
     - 0
     - 4,495
     - the header's region as if C1 held 65%; release 1.3's strip top
   * - 45s
     - binner-strip
     - ECO
     - +36
     - 0
     - +15
     - 606
     - 0
     - 4,570
     - run 45 with the M7 straps two tracks east
   * - 46a
     - binner-base
     - ECO
     - +11
     - 0
     - +15
     - 738
     - 0
     - 4,587
     - release 1.4's RTL, the base's flow of release 1.3: sign-off setup +0.2 ps on axi_wready into the beat gate, hold +8.0 ps
   * - 46
     - binner-base
     - ECO
     - +29
     - 0
     - +15
     - 738
     - 0
     - 4,592
     - the routed repair with scan_en seen, 20 ps of setup in hand and every net extracted exactly; release 1.4's base top
   * - 47a
     - binner-strip
     - ECO
     - +27
     - 0
     - +15
     - 212
     - 0
     - 4,481
     - release 1.4's RTL, the strip's flow of release 1.3: u_bin3's pin pkt_data[226] at 0.327 ns of slew against 0.32
   * - 47b
     - binner-strip
     - ECO
     - +21
     - 0
     - +15
     - 212
     - 0
     - 4,462
     - every net extracted exactly: the same slew, on a kept packet net
   * - 47
     - binner-strip
     - ECO
     - +22
     - 0
     - +15
     - 212
     - 0
     - 4,463
     - the planned packet repeaters open to the routed repair; release 1.4's strip top
   * - 47s
     - binner-strip
     - ECO
     - +22
     - 0
     - +15
     - 1,562
     - 0
     - 4,463
     - run 47 with the M7 straps two tracks east
   * - 48a
     - binner-base
     - ECO
     - +23
     - 0
     - -6
     - 497
     - 0
     - 4,598
     - release 1.5's RTL, the base's flow of release 1.4: sign-off hold -5.9 ps in shift mode on a scan pin of u_merge's record queue 3
   * - 48b
     - binner-base
     - hold patch
     - +23
     - 0
     - +9
     - 497
     - 0
     - 4,601
     - 63 delay cells at the pins under 10 ps, placed alone up to 62 um away: sign-off slew 0.396 ns against 0.32 at a scan pin
   * - 48c
     - binner-base
     - hold patch
     - -
     - -
     - -
     - 497
     - 0
     - -
     - the cells within 3 um of each delay cell free to make room (probe on a copy): 2,134 cells moved, one delay cell 195 um from its pin, slew 0.88 ns
   * - 48
     - binner-base
     - hold patch
     - +21
     - 0
     - +10
     - 497
     - 0
     - 4,598
     - 49 clock cells change threshold flavor in place of new cells; release 1.5's base top
   * - 49
     - binner-strip
     - hold patch
     - +22
     - 0
     - +15
     - 2,217
     - 0
     - 4,437
     - release 1.5's RTL, the strip's flow of release 1.4, with no endpoint under 10 ps for the hold patch; release 1.5's strip top

Run 10's bin partition went through one whole sign-off, and runs 12 and 13 through a subset of its
checks (runs/bin-partition-signoff.rst). Run 17's bin partition and both revisions of the setup
partition pass a whole sign-off (``SIGNOFF PASS``), recorded in runs/signoff.csv; the strip
revision's first run failed only gate-level simulation, on a testbench fault mended since. Runs 20 to 26 are
probes of the top's clock tree, floorplan and layer plan and of the partitions' layer plan, made on
copies of the flow and recorded in runs/top-second-pass.rst. Runs 22f and 22g are the partitions
with M6 kept over their memories, which pass a whole sign-off, and run 27 is the top that the third
whole sign-off of a top judged. Runs 31a to 31r and 36a are probes on copies of the flow, and runs
32 to 36 the top's third pass (runs/top-third-pass.rst). From run 32 on the top's timing is not
repaired after its global route, so the table gives its figures after detailed routing. Runs 37a
to 37l are probes of the fourth pass on copies of the build, and runs 37 and 38, which the flow
builds, its two tops (runs/top-fourth-pass.rst); from run 37 on the figures are after the hold ECO
stage. Runs 39a to 39i are probes of the fifth pass on copies of the flow, and runs 39 and 40 its two
tops (runs/top-fifth-pass.rst), after the ECO stage, whose routed repair now mends setup as well.
Runs 41a to 42g are probes of the sixth pass on copies of the build with the new reset RTL, runs 41
and 42 its two tops and runs 41s and 42s their stability runs (runs/top-sixth-pass.rst). Runs 43a to
43e are probes of release 1.2's ECO on copies of its output folder, and runs 43 and 44 the ECO's
two tops (runs/release-1.2-eco.rst). Their figures are the ECO stage's own at its end, on the final
extraction, and they have no global route of their own, so no overflow. Runs 45a to 45l are the
attempts of release 1.3's second layout of the strip, in the build and in copies of the checkout,
and runs 45 and 45s its strip top and that top's stability run (runs/release-1.3-strip.rst). Runs
46a to 47s are release 1.4's layouts of both tops from the mended RTL, in the build and in a copy of
the checkout: runs 46 and 47 the two tops and run 47s the strip's stability run
(runs/release-1.4.rst). Runs 48a to 49 are release 1.5's layouts of both tops from the 64-flop run
pattern, runs 48 and 49 its two tops, with the figures of the hold patch stage at its end
(runs/release-1.5.rst).
