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

   * - 8
     - binner-base / strip
     - placement
     - +55 / +67
     - 0 / 0
     -
     - 4,027 / 4,031
     - scan_out budget of 94 ps in func; partitions as in run 7, figure for figure

The top's utilization counts the partitions as macros and has no target. Runs 1 to 7 are on the
commits from ``0d79b24`` (run 2) to ``d910492`` (run 7) and ``14d8cc8`` (run 8, from an empty build
folder, which repeated run 7's partition figures exactly); run 1 is on the first RTL of the bin
partition. The record of these runs is runs/placement.rst.
