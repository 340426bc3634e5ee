Placement of every level at 0.943 ns
====================================

The first placements carried every level through synthesis, floorplan, power grid, scan insertion,
global placement, scan stitching and detailed placement at the real clock. Four problems came out
of them, in this order.

Outlines
--------

At the plan's 132 x 71.5 um the bin partition placed at 59.1% with one shared record coder, and at
64.9% once each bank had its own coder, against the target of 56%. Scan flops add about 375 um2 to
the 3,120 um2 that the plan expected. The setup partition went the other way: 13,400 cells against
the 20,000 planned, so 44.3% at 40.8 um. The outlines were sized from the placed area instead, the
bin partition wider and taller (141.966 x 77.22 um), the setup partition narrower (33.642 um at
base, 30.618 um in the strip), and the die follows from them (337.554 x 172.53 um, 1.96:1). C1 and
C2 start at 9.99 um so that the strip's cut of 126 sites leaves them 8.1 um.

Setup partition adders
----------------------

::

   Startpoint: u_pipeline.s3_b[1][1]$_DFF_P_
   Endpoint: u_pipeline.s4_row_low[1][21]$_DFF_P_
        ... 14 FAx1_ASAP7_75t_SL in a row ...
                                 -93.04   slack (VIOLATED)

B x ymin was built as a ripple of full adders, which synthesis had timed as just meeting the clock
without wires. The partial products now start a stage earlier from a ymin clipped in stage 2, the
sum has its own stage, and synthesis runs with a late derate 5% over the layout's, which leaves
room for wires.

Top paths across the die
------------------------

::

   Startpoint: u_header.window[3]$_DFFE_PP_
   Endpoint: u_packer.residual[55]$_DFFE_PP_
        ... load_slew7755, load_slew7756, max_length8198, max_length8199 ...
                                 -814.02   slack (VIOLATED)

The header's ID slot read and its rotation ran combinationally into the packer and the staging
macros, and the top's logic was spread evenly along every channel, so the path crossed the die. A
two-entry slice now registers the ID beats, the eight bank reads are taken a cycle ahead from the
next window, the top's global placement aims at a density of 0.9, and every level repairs setup
after repair_design. scan_out, which carries only a chain's last flop in the functional mode, no
longer has the functional budget of a data output.

Results
-------

.. list-table::
   :header-rows: 1

   * - Design
     - WNS before (ps)
     - WNS after (ps)
     - Utilization after (%)
   * - bin_partition
     - -23
     - +33
     - 56.2
   * - setup_partition-base
     - -93
     - +34
     - 51.0
   * - setup_partition-strip
     - -92
     - +18
     - 55.9
   * - binner-base
     - -349
     - +55
     -
   * - binner-strip
     - -814
     - +67
     -

Not checked here: hold, the shift mode, the fast corner and routability. The top's channels hold
cells at about half their area, and the density of 0.9 packs them into clusters whose routing is
judged only at global route, which has not run.
