Sign-off of the routed bin partition
====================================

Run 10's routed bin partition went through one whole sign-off (``signoff run
signoff/bin_partition.toml -j 8``, 11 minutes). It failed on five checks::

   FAIL  structure    5 of 6 items passed, 35 s
           fail unread_input: 30 unread inputs not listed under [[allow]] what = "unread_input": pkt_data[116], ...
   FAIL  electrical   10 of 13 items passed, 120 s
           fail slew/func/SS: 10 pins over; worst rebuffer1302/A 0.366 ns (at most 0.32), rebuffer239/A 0.366 ns (at most 0.32)
           fail port_buffers: 5 ports meet logic with no buffer or pad between: rec_credit, scan_en, scan_out[0], scan_out[1], scan_out[3]
   FAIL  slack        33 of 36 items passed, 124 s
           fail hold/shift/SS: -0.016339 ns (at least 0), scan_en to reset_n_q$_DFF_P_/SE; 1 of 16033 endpoints miss
   FAIL  drc          3 of 4 items passed, 561 s
           fail rule/V1.S.3: 25 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL bin_partition (not signed off): 23 passed; failed: structure, drc, slack, electrical, record; ...

Every other check passed, among them clocks, routing, lvs, equiv, ir, gatesim and bench. Setup
slack was +14 ps and the core's hold +10 ps at sign-off, against +15 and +10 ps in the flow.

Scan enable
-----------

The timing and electrical faults are on nets that the functional constraints hide. The flow times
with ``scan_en`` held at 0, so the repairs never saw the scan enable's tree: its inverters
(``rebuffer230`` drives nine ``INVx4`` loads at 0.367 ns) showed a slew of 14 ps in the flow, where
the net is constant, and its hold path into ``reset_n_q`` was not timed. The clock tree and global
route stages now lift the case analysis on ``scan_en`` for one more round of ``repair_design`` and
hold repair, and repair slew and capacitance with a 20% margin. Ports that met logic directly get a
``BUFx2`` ahead of the clock tree. The first try (run 12) repaired only hold on the lifted
``scan_en``, which cleared the slack check and left the ten slews.

Rail vias
---------

Each V1.S.3 marker stands beside one of the grid's V1 arrays, where an M1 rail meets an M5 strap::

   21/0 (120.177,26.991;120.195,27.009) VIA_via1_2_120_18_1_3_36_36
   21/0 (120.204,27.036;120.222,27.054) SDFHx1_ASAP7_75t_R

The second cut belongs to the scan flop's own layout, 9 nm to the side and 27 nm above the array,
and the array's M2 pad ends 5 nm past its cuts. V1 keep-outs for the router beside every array
(run 12) changed nothing, since the router had placed none of these cuts (20 markers left). The
stock ASAP7 grid has M2 rails over the M1 rails, which gives every rail via a long M2 end cap. The
partitions' grid now has them too, with M1 to M2 and M2 to M5 connections in place of the M1 to M5
stacks. A trial of the bin partition with that grid passed drc, routing, lvs and grid before the
change was taken.

Not mended
----------

The unread inputs are packet bits that the bin partition's RTL does not use, which the sign-off
configuration does not list under ``[[allow]]``. The record check wants a row in runs/signoff.csv
from a run with ``--record``, which only a passing run should write.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 10 (whole sign-off)
     - Run 12
     - Run 13
   * - slack
     - hold/shift -16 ps
     - pass (+16 ps setup, +10 ps hold)
     - pass (+13 ps setup, +11 ps hold)
   * - electrical
     - 10 slews, 5 port buffers
     - 10 slews
     - pass
   * - drc
     - 25 V1.S.3 in 36 of 120 windows
     - 21, then 20 with the keep-outs
     - pass, 0 in 36 of 120 windows
   * - clocks, routing, lvs, grid, placement
     - pass
     - routing and lvs pass
     - pass

Run 12 ran only the checks in the table (``--only``). Run 13 also went through every other check
that reads the layout (structure, equivalence, gate-level simulation, power, IR drop, corners,
crossings and the constraint checks), in two runs with ``--only``. All passed but structure, with
the same unread inputs::

   PASS  ir           2 of 2 items passed, 452 s
   figures: ... setup_slack_ns=0.01332 hold_slack_ns=0.010847 ... clock_latency_ns=0.2549 clock_skew_ns=0.0194
            port_skew_ns=0.0101 clock_slew_ps=33.2 ... ir_drop_pct=0.312 power_mw=14.0
   SIGNOFF FAIL bin_partition (not signed off): 14 passed; failed: structure; not run: bench, coverage, ...

The M2 rails also took the static drop from 0.82% to 0.31%. The testbench, coverage, mutant and RTL
checks read only the RTL, which did not change after run 10, and were not repeated. The record check
was not run.
