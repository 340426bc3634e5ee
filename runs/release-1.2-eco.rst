Release 1.2 ECO: front-face culling on the routed tops
======================================================

Release 1.2 adds ``CONTROL.cull_front`` (binner interface, sections Culling and Registers) to the
routed tops of release 1.1, runs 41 and 42, by one layout stage (binner specification, section
Release 1.2). Runs 43 (base) and 44 (strip) are its final layouts. Probes 43a to 43f were made on
copies of the stage's output folder, each from the same frozen database. WNS, hold and path slacks
are the flow's own figures at the end of the stage, and sign-off figures are marked as such.

The frozen design
-----------------

``rtl/``, ``constraints/`` and ``tb/`` are held by the lock at commit ``2058c21`` (``signoff lock``
passes). ``git diff 2058c21 -- flow macros designs tools/hooks tools/synth.tcl`` lists two new files,
``designs/binner_eco.json`` and ``flow/functional_eco.tcl``, and changes nothing else. The root
Makefile gained the ECO's includes and a third wave of ``make signoff``, and its hand-off rule names
the script that wrote a netlist, which for the frozen tops is ``flow/finish.tcl`` as before. The
synthesis script, run on a copy of the frozen RTL from a root of its own as the ECO's synthesis
runs, wrote a netlist byte for byte that of the frozen top (17,226 cells). ``make
binner-base-final`` and ``make binner-strip-final`` still rebuild runs 41 and 42: the ``make
signoff`` of release 1.2, on a clean checkout of commit ``dcec294`` with an empty build, rebuilt
every level, and the SHA-256 sums of ``final.def``, ``final.gds``, ``10_final.odb``, ``final.v`` and
``final.spef`` of all five layouts equal those of release 1.1's clean build of ``2058c21``
(runs/release-1.2.rst).

The synthesized difference
--------------------------

The patched copy synthesizes to 17,126 cells, 100 fewer than the frozen netlist, because synthesis
maps the whole top again. ``make eco-difference`` compares the two netlists by function, with every
register, port and macro output as a leaf drawn at random over 65,536 assignments:

.. code-block:: text

   endpoints compared on 65536 random assignments of 7683 leaves
   endpoints whose function changed: 7
     changed u_broadcast.cfg_cull_back$_DFF_P_/D
     changed u_broadcast.cfg_front_cw$_DFF_P_/D
     changed u_registers.control_cull_back$_DFFE_PP_/D
     changed u_registers.control_enable$_DFFE_PP_/D
     changed u_registers.control_front_cw$_DFFE_PP_/D
     changed u_ring_node.u_core_access.acknowledge_data[3]$_DFFE_PP_/D
     changed u_ring_node.u_core_access.acknowledge_status[1]$_DFFE_PP_/D
   new endpoints: 1
     new u_registers.control_cull_front$_DFFE_PP_/D
   cells_added bound 60 (cone cells and new registers)
   nets_rerouted bound 115 (cone nets, support nets and 3 for each new register)

A copy of the patched netlist's cones of those eight endpoints into the layout would add their 59
cells and the new register, and route their 59 nets, the 53 nets that feed them, and the new
register's clock leaf, scan enable and chain net, which synthesis does not see. Those are the
ECO's own targets in ``signoff/binner_eco.toml``, with ``cells_moved`` and ``cells_removed`` at 0.
Support alone, as a first version of the script compared it, named ten endpoints, seven of them in
the header, and missed the three CONTROL registers, whose cones already read every write data bit.
With the same netlist given twice the script stops, as it must.

Attempts
--------

Probe 43a placed each new cell at the mean of its neighbours, new cells included, over four rounds.
That drew the register logic 240 um west along the south strip towards the broadcast registers,
and the new register's path from ``reg_write_data[3]`` missed by 52 ps. From 43b on a cell aims at
the start cells that it connects to, and a cell among new cells alone at the CONTROL registers.

Probe 43b (27 cells) met timing in the flow (WNS +5 ps) and went through a whole sign-off. Its
first attempt stopped in the netlist read, because each new cell and its output net had the same
name, which the sign-off's netlist reader refuses. With the nets renamed it failed on two counts:
the 240 um wire from one INVx3 to ``u_broadcast`` gave ``eco_cull_front_front_enable/A`` 0.388 ns
of slew at SS against 0.32, and 430 nets were routed again, 376 of them nets that the ECO did not
touch, moved by the router to make way. A BUFx4 halfway now repeats that wire.

The router moves wires of other nets even under ``dont_touch``, and ``-first_nets`` only narrows
it:

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Probe
     - Route of the touched nets
     - Other nets moved
     - WNS
   * - 43b
     - plain incremental route
     - 376
     - +5 ps
   * - 43c
     - ``dont_touch`` on every other net
     - 364
     -
   * - 43d
     - touched nets as ``-first_nets``
     - 308
     -
   * - 43e
     - every other net with wire within 5 um of a touched net's pins held as special wire
     - 9
     - -15 ps
   * - 43f, run 43
     - the same, with the CONTROL decode taken from the start netlist
     - 8
     - +7 ps

In 43e a held net's wire on M1 and M2 over a new cell left four shorts that the router could not
clear, so a held net whose M1 or M2 wire crosses a new cell (82 of 8,438 in run 43) is released and
may move. The hold cost 20 ps on the top's worst path, from ``reg_address[4]`` into the AXI master:
the decode that 43e formed again from the address registers put a branch 24 um long on
``reg_address[4]``'s output (196 ps of slew there). Run 43 takes the CONTROL decode from the start
netlist instead, as the one net of the address registers alone in the CONTROL registers' load, so
no address register gains a load. That brought the flow's WNS back to run 41's +7 ps and left 26
cells.

The stage adds no cell for hold or setup, and repairs nothing. It stops where a path through a new
cell misses setup or hold in the flow's timing, or any pin misses the 0.32 ns slew limit, which it
was seen to do with the limit set to 0.1 ns.

Runs 43 and 44
--------------

The sign-off figures below are those of the whole sign-off of each ECO top during development,
and the release's ``make signoff`` gave the same on layouts byte for byte the same (runs 43 and 44's
``final.def``, ``final.v`` and ``10_final.odb``).

Both revisions take the same 26 cells (25 gates and the new register), found and placed by the same
rules. All of them stand in the south strip, between y = 3 and 8 um: the register and 21 gates
within 14 um of the CONTROL registers (x = 289 to 303 um), the repeater halfway (x = 183 um in the
base, 188 um in the strip), and the OR, the exclusive-or and their enable beside the broadcast
registers (x = 56 to 60 um in the base, 76 to 79 um in the strip). None stands in C1 or C2, so the
strip's full C1 rows were not needed, and no hold cell was added. New cells covered 96 fill cells in
the base and 100 in the strip, and their rest was filled again by 7 and 12 new fill cells. Fill is
not counted by the sign-off's placement check, and ``frozen`` passed with 0 changes in ports, pins,
pin order, outline and placement.

The new register follows ``u_registers.ring_size[3]`` in the base and ``u_registers.ring_size[4]``
in the strip, both in chain 20, at position 1,324 or 1,523 of 3,411, and drives the SI pin of
``u_registers.ring_base[0]`` or ``u_registers.room[0]``. It takes their clock leaf and scan enable.
The scan flush through the hierarchy shifted 128 bits through all 23 pin pairs of each revision,
with chain 20 traced one flop longer and the other two top chains unchanged.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Run 41
     - Run 43
     - Run 42
     - Run 44
   * - setup, func, SS (sign-off)
     - +21.7 ps
     - +20.9 ps
     - +25.2 ps
     - +25.2 ps
   * - hold, FF (sign-off)
     - +11.8 ps
     - +10.9 ps
     - +3.2 ps
     - +3.2 ps
   * - flat timing, setup and hold
     - +7.0, +9.7 ps
     - +7.0, +9.7 ps
     - +9.9, +3.9 ps
     - +9.9, +3.9 ps
   * - worst path through a new cell, setup and hold (flow)
     -
     - +85.0, +31.7 ps
     -
     - +168.2, +39.3 ps
   * - static drop, VDD and VSS (sign-off)
     - 1.14%, 0.92%
     - 1.14%, 0.92%
     - 0.99%, 1.05%
     - 0.99%, 1.05%
   * - worst data slew (sign-off, at most 0.32 ns)
     - 0.281 ns
     - 0.281 ns
     - 0.310 ns
     - 0.310 ns
   * - port skew, ``clk``, func, SS (at most 47.15 ps)
     - 9.5 ps
     - 9.4 ps
     - 22.7 ps
     - 22.8 ps
   * - mean ``clk`` arrival at SS
     - 448.1 ps
     - 449.7 ps
     - 476.3 ps
     - 476.4 ps
   * - power at TT, workload
     - 76.2 mW
     - 76.2 mW
     - 76.7 mW
     - 76.8 mW
   * - cells added, removed, resized, moved (at most 60, 0, -, 0)
     -
     - 26, 0, 0, 0
     -
     - 26, 0, 0, 0
   * - nets routed again (at most 115)
     -
     - 54
     -
     - 55

The worst setup path of run 43 is the credit input into ``u_registers.returned_count[3]``, as in run
41. It lost 0.8 ps, because every ``clk`` arrival of the base stands 1.6 ps later: the trunk net
``clknet_2_0_0_clk`` gained 1.3 fF (7%) of coupling from the new wires in the south strip. The worst
hold path of each revision is that of its frozen layout. Both ECO tops' own checks passed: the
targets with no miss, the pin comparison with every one of the 507 pins as in the frozen DEF (the
same comparison fails on a copy with one pin moved), flat timing in both modes, the clock arrival at
the port registers, the scan flush, and the four-state run of the patched RTL.

The routed pictures of runs 41 and 42 (runs/binner-base-routed.png, runs/binner-strip-routed.png)
stand for runs 43 and 44, whose 26 new cells (2.6 um2 in all) do not show at that scale.

Failed or not checked
---------------------

- Probes 43a, 43b, 43e failed as described above, and 43c and 43d were not signed off.
- The release 1.1 testbench, unchanged, misses on the patched RTL at one expectation of the ring
  run, which reads CONTROL as 0 after a write of 0xFFFF_FFF8: bit 3 is now ``cull_front``. It is a
  listed miss of ``make eco-bench-frozen`` (verification document, Release 1.2), and the ECO's
  testbench expects 0x8 there.
- The stage's held nets are chosen by the bounding boxes of the touched nets' pins, grown by 5 um.
  A net farther out could still be moved. In runs 43 and 44, 8 and 9 nets that the ECO did not
  touch were routed again, and which of them were released ones was not recorded.
- The flow's own timing of the strip still reads -27 ps of setup and -6 ps of hold, as it did for
  run 42, against the sign-off's +25.2 and +3.2 ps; the stage's stop looks only at the paths through
  new cells and at slew.
