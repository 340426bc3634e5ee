Integration notes
=================

The binner is delivered as one hard block for each revision (``binner-base`` and ``binner-strip``),
both built from the same RTL. Each holds the setup partition, four bin partitions and two record
staging memories under a top level of its own. The first stepping uses ``binner-base``, and the
strip revision is 6.804 um narrower at its east edge for the next one. The ports, formats and
register map are given in the binner interface document, the floorplan and budgets in the binner
specification, and every pin's place in the pin order documents of the two revisions (Pin order of
binner-base, Pin order of binner-strip).

Figures below come from the final layouts of run 41 (``binner-base``) and run 42
(``binner-strip``) in the run table (Runs), both built by the flow of commit 2058c21, and from the
whole sign-off of each (see Sign-off state). Release 1.4 replaced both layouts by runs 46 and 47,
and release 1.5 replaces them by runs 48 and 49. Sections Release 1.4 and Release 1.5 give the
figures that changed with them. Figures that rest on the SRAM views are estimates,
because the PDK has no such memories and their views are scaled from a typical-only abstract.

Release 1.2
-----------

Release 1.2 adds ``CONTROL.cull_front`` (binner interface, sections Culling and Registers) to both
revisions as an ECO on the routed tops of release 1.1. With release 1.2 the integrator took
``binner-base-eco`` for the first stepping and ``binner-strip-eco`` for the next one, which release
1.3 replaces by its own strip (section Release 1.3): runs 43 and 44, which are runs 41
and 42 with 26 cells added in the south strip and 54 or 55 nets routed again (binner specification,
section Release 1.2). ``make handoff-eco`` at commit ``dcec294`` builds their views into ``build/handoff/binner-REV-eco/``
in the form of the table under Hand-off views. Nothing at the ports changed: every pin, the outline,
the M9 supply straps, the partitions and the port budgets are those of runs 41 and 42, so every
figure below for runs 41 and 42 holds for runs 43 and 44 except these:

- The top's ``clk`` chain 20 (``scan_in[20]`` to ``scan_out[20]``) holds 3,411 flops and so inverts,
  with ``u_registers.control_cull_front`` after ``u_registers.ring_size[3]`` (base) or
  ``u_registers.ring_size[4]`` (strip).
- ``clk`` and ``scan_en`` reach 6,821 registers.
- The ``clk`` arrivals at SS of run 43 stand 1.6 ps later than run 41's (minimum, mean and maximum;
  mean 449.7 ps), because the trunk net ``clknet_2_0_0_clk`` gained 1.3 fF (7%) of coupling from
  the new wires in the south strip. Run 44's mean is 476.4 ps (476.3 ps in run 42).

The sign-off figures of runs 43 and 44 are in section Sign-off state.

Release 1.3
-----------

Release 1.3 lays the strip's stepping out again from the patched RTL of release 1.2 (binner
specification, section Release 1.3). With it the integrator took ``binner-base-eco`` (run 43,
unchanged) for the first stepping and ``binner-strip`` (run 45) for the next one, whose views ``make
handoff-binner-strip`` builds at commit ``1d50cc8``. Release 1.4 replaces both. The outline, every signal pin
(``make pin-record-strip`` holds them to release 1.2's pin order), the M9 supply straps, the
partitions and the port budgets are those of release 1.2, so the figures below for run 42 stand
for run 45 except these:

- The gap west of the setup partition is 0.432 um and holds no rows, so the supply pin's M1 shapes
  at the die's edges are 50 of each net, not 352. The M9 straps, which the chip's grid must feed,
  are unchanged.
- ``clk`` reaches 6,835 registers, the 14 spare flops among them. Its mean arrival at the top's
  registers at SS is 470.0 ps (482.0 ps in run 43), from 396.7 to 566.9 ps, by the final clock tree
  report. ``make port-clocks-binner-strip``, midway between early and late, reads 437.6 ps at SS,
  330.1 ps at TT and 268.2 ps at FF over every register, against 449.7, 337.9 and 273.4 ps for run
  43, with a spread of 157.9 ps at SS against 50.8 ps. The broadcast registers lead the mean by
  about 60 ps by design, and the registers of one record queue, which came 534 ps after the root at
  SS on a feed that placement had judged early, are the latest. The port registers' own groups are
  in ``build/binner-strip/port_clocks/``.
- The top's ``clk`` chains hold 3,418 (chain 20, same polarity) and 3,417 flops (chain 21, inverted),
  the spare flops included; chain 22 (``ring_clk``) keeps 136. No broadcast register opens or closes
  a chain, because their clock leads the mean by 60 ps.
- Static drop of the top, from run 45's sign-off: 0.98% of VDD (6.85 mV at
  ``u_staging.g_wide.u_low``) and 1.05% of VSS (7.37 mV at ``hold4236`` in C1), against 1.5%.
- 14 islands of spare cells stand within 38.2 um of every top register outside C1, for changes in
  the metal layers alone. Each holds two NAND2x1, two NOR2x1, two INVx1, a BUFx2, an AOI21x1,
  OAI21x1, AOI22x1 and OAI22x1, an AO22x1, an SDFHx1 and two TIELOx1 that tie every input: 210
  cells, 22.7 um2. Their names start with ``spare_NN_``, the gates and tie cells are
  ``dont_touch``, and each flop is clocked from the root, with its D tied, in the nearest scan
  chain. ``make spare-cells-strip`` lists them by query from the final layout, with their places,
  ties and the distance to each unit's registers, and fails on a spare that is missing, unplaced or
  has an open input. Their places are in the strip's floorplan note, section Plan.

Release 1.4
-----------

Release 1.4 mends the AXI master's drain at a core reset, its outputs from power-up and the ring
registers' refusal of a ring change (binner interface, sections Resets and Registers), and lays
both tops out again from the mended RTL (binner specification, section Release 1.4). With it the
integrator took ``binner-base`` (run 46) for the first stepping and ``binner-strip`` (run 47) for
the next one, which release 1.5 replaces. The outlines, every
signal pin (``make pin-record-base`` and ``make pin-record-strip`` hold them to release 1.2's pin
orders), the M9 supply straps, the partitions and the port budgets are unchanged. The fabric's
obligations during a core reset are new (section Resets). Figures that changed:

- ``clk`` reaches 6,836 registers in the base and 6,849 in the strip, the 14 spare flops among
  them. ``make port-clocks-binner-base`` reads a mean arrival of 423.8 ps at SS, 323.2 ps at TT
  and 265.4 ps at FF over every register (spread 58.4 ps at SS), and ``make
  port-clocks-binner-strip`` 469.8, 356.6 and 291.0 ps (spread 117.1 ps). The two steppings' means
  differ by 46 ps at SS, so the chip's tree must take each stepping's own insertion delay.
- ``ring_clk`` means at SS are 276.0 ps (base) and 259.3 ps (strip).
- The top's ``clk`` chains hold 3,418 flops each in the base (both same polarity), and 3,425
  (inverted) and 3,424 (same) in the strip, the spare flops included. Chain 22 (``ring_clk``)
  keeps 136.

Release 1.5
-----------

Release 1.5 mends the AXI master's power-up once more (binner interface, section Resets) and lays
both tops out again from the mended RTL (binner specification, section Release 1.5). The integrator
takes ``binner-base`` (run 48) for the first stepping and ``binner-strip`` (run 49) for the next one,
whose views ``make handoff`` builds into ``build/handoff/``. The outlines, every signal pin (``make
pin-record-base`` and ``make pin-record-strip`` hold them to release 1.2's pin orders), the M9
supply straps, the partitions, the port budgets and the fabric's obligations during a core reset
are unchanged. After a reset ends the master presents its first address no earlier than 64 cycles
later, where release 1.4 waited 16. Figures that changed:

- ``clk`` reaches 6,890 registers in the base and 6,905 in the strip, the 14 spare flops among
  them. ``make port-clocks-binner-base`` reads a mean arrival of 420.7 ps at SS, 317.1 ps at TT and
  258.3 ps at FF over every register (spread 80.2 ps at SS), and ``make port-clocks-binner-strip``
  443.5, 337.2 and 276.1 ps (spread 85.7 ps). The two steppings' means differ by 22.8 ps at SS, so
  the chip's tree must take each stepping's own insertion delay.
- ``ring_clk`` means at SS are 257.2 ps (base) and 266.8 ps (strip).
- The top's ``clk`` chains hold 3,445 flops each in the base (both inverted), and 3,453 (inverted)
  and 3,452 (same) in the strip, the spare flops included. Chain 22 (``ring_clk``) keeps 136.
- In the base, 49 cells of the top's clock tree have another threshold flavor than the tree stage
  gave them, by the hold patch stage (binner specification, section Release 1.5).

Placement in the chip
---------------------

=====  ==========================================================================================================  ==================================
Edge   Interface                                                                                                   Neighbour
=====  ==========================================================================================================  ==================================
west   ``tri_*``, on M4 from y = 15.996 to 166.524 um                                                              geometry front end
south  ``axi_*``, on M5 from x = 104.364 to 151.308 um                                                             memory fabric
east   ``ring_in_*`` and ``ring_out_*`` from y = 0.400 to 6.672 um, ``cp_*`` from 6.924 to 9.564 um                register ring, command processor
north  ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n`` and ``scan_*``, on M5 and M7 from x = 35.148 to 39.376 um  clock, reset and test distribution
=====  ==========================================================================================================  ==================================

The block is 338.634 x 172.53 um (``binner-base``) or 331.83 x 172.53 um (``binner-strip``). It
uses M1 to M7 for signals and M8 and M9 for its supply mesh, and its abstract blocks M1 to M8 over
the whole block. Nothing of the chip may be routed over it below M9.

Clocks
------

============  ========================  ============  =============  ===========================  ==========================================================
Clock         Pin                       Period, func  Period, shift  Uncertainty, setup and hold  Sinks
============  ========================  ============  =============  ===========================  ==========================================================
``clk``       north, M5, x = 35.148 um  0.943 ns      10 ns          30 ps, 8 ps                  6,820 registers, 176 clock gates, 5 partitions, 2 memories
``ring_clk``  north, M5, x = 35.292 um  5 ns          10 ns          150 ps, 150 ps               136 registers of the ring node
============  ========================  ============  =============  ===========================  ==========================================================

The two clocks are asynchronous, and every crossing between them is inside the ring node, behind
synchronizers. Each clock enters only at its pin and drives a tree that the block builds from a
root buffer of its own. The partitions and the staging memories are fed by chains of their own from
that tree (Floorplan of binner-base and Floorplan of binner-strip, section Clock entry).

Either clock may run slower than its rated frequency, as long as ``clk`` is at least as fast as
``ring_clk``. The handshake between the clocks works at any ratio. The limit comes from the
interface, in which a write of CONTROL takes effect before the ring node sends its response (binner
interface, sections Triangle input and Culling). A core reset must still last three ``ring_clk``
cycles, or an access in flight can hold the ring node until a ring reset. Outside a reset,
``ring_clk`` may stop while no access is in flight.

Port budgets count from the mean clock arrival at the block's registers (the constraints name the
register nearest that mean as the reference pin). The chip's tree must therefore treat ``clk`` and
``ring_clk`` of the block as sinks with the insertion delay below, so that the block's mean
register sees the edge when the chip's own registers do. The arrivals are the clock latency at a
register's clock pin, midway between its early and late arrival with 5% on-chip variation.

Insertion delay in runs 41 and 42, mean and range over every register of the clock:

========  ============  ================  ================  ================
Revision  Clock         SS                TT                FF
========  ============  ================  ================  ================
base      ``clk``       448 (434 to 485)  337 (326 to 374)  273 (261 to 311)
base      ``ring_clk``  289 (281 to 291)  221 (215 to 222)  181 (177 to 183)
strip     ``clk``       476 (449 to 548)  361 (338 to 410)  295 (274 to 331)
strip     ``ring_clk``  254 (249 to 256)  194 (191 to 196)  159 (157 to 161)
========  ============  ================  ================  ================

Port registers
~~~~~~~~~~~~~~

The port registers are the cells that capture an input's paths or launch an output's.
``scripts/port_clocks.tcl`` finds them by the timed paths of each port and reports their clock
arrival, one corner and mode a session, on the final netlist and SPEF with the partitions' timing
views (``make port-clocks-binner-base`` and ``make port-clocks-binner-strip`` write
``build/binner-REVISION/port_clocks.rpt``). The script fails when a port that is neither tied nor
listed as unread has no register, and ``make port-clocks-broken-binner-base``, which drops the
budget of ``cp_credit_*`` from a copy of the constraints, shows that failure::

   Error: cp_credit_valid (sideband input): no register found
   port clocks: fail

The tables give min to max in ps, with the skew (max - min) in parentheses, and the largest
distance of a port register from the mean of its clock at SS. The func and shift modes give the
same figures, because they differ only in the periods and in ``scan_en``, which is held at 0 in
func, so only shift has the ``scan_en`` rows. The 13 tied AXI outputs (``axi_awlen``,
``axi_awsize``, ``axi_awburst``) and the reserved bits ``tri_data[127:125]`` have no register.

Ports whose register is inside a partition are given at the partition's clock pin. Its registers
take the clock a further 166 to 292 ps (base setup partition), 164 to 291 ps (strip setup
partition) or 233 to 310 ps (bin partition) later at SS, by the minimum and maximum clock tree path
of its timing view (table below).

Port registers of ``binner-base``, run 41, arrival in ps:

==============================================================  ============  =======================  ===============  ===============  ===============  =============
Ports                                                           Clock         Launched or captured by  SS               TT               FF               From mean, SS
==============================================================  ============  =======================  ===============  ===============  ===============  =============
``tri_valid``, ``tri_data[124:0]``                              ``clk``       ``u_setup`` clock pin    287              213              169              -
``tri_ready``                                                   ``clk``       ``u_setup`` clock pin    287              213              169              -
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``  ``clk``       19 registers             442 to 447 (6)   331 to 337 (5)   267 to 273 (5)   6
``axi_wready``                                                  ``clk``       AXI beat clock gate      336              256              209              -
other ``axi_*`` outputs                                         ``clk``       180 registers            437 to 449 (13)  330 to 340 (10)  266 to 278 (12)  11
``cp_credit_*``                                                 ``clk``       9 registers              454 to 455 (1)   344 to 345 (1)   281 to 283 (2)   7
``cp_ready``, ``cp_done_*``                                     ``clk``       19 registers             445 to 455 (10)  336 to 345 (9)   272 to 282 (10)  7
``scan_in[21:20]``                                              ``clk``       2 registers              451 to 452 (1)   338 to 341 (3)   273 to 277 (4)   4
``scan_out[21:20]``                                             ``clk``       2 registers              451 to 452 (1)   338 to 341 (2)   273 to 277 (4)   4
``scan_in[19:0]``, ``scan_out[19:0]``                           ``clk``       5 partition clock pins   228 to 287 (60)  169 to 213 (43)  136 to 169 (33)  -
``rst_n``                                                       ``clk``       1 register               481              371              307              33
``ring_in_*``                                                   ``ring_clk``  124 registers            287 to 291 (4)   218 to 222 (4)   178 to 183 (4)   2
``ring_out_*``                                                  ``ring_clk``  49 registers             288 to 291 (3)   220 to 222 (2)   180 to 182 (2)   2
``scan_in[22]``                                                 ``ring_clk``  1 register               281              215              177              9
``scan_out[22]``                                                ``ring_clk``  1 register               285              217              177              4
``ring_rst_n``                                                  ``ring_clk``  1 register               281              215              177              9
``scan_en``                                                     ``clk``       6,820 registers          434 to 485 (51)  326 to 374 (48)  261 to 311 (49)  37
``scan_en``                                                     ``clk``       176 clock gates          298 to 387 (90)  228 to 295 (67)  188 to 242 (54)  -
``scan_en``                                                     ``ring_clk``  136 registers            281 to 291 (10)  215 to 222 (7)   177 to 183 (6)   9
==============================================================  ============  =======================  ===============  ===============  ===============  =============

Port registers of ``binner-strip``, run 42, arrival in ps:

==============================================================  ============  =======================  ================  ===============  ===============  =============
Ports                                                           Clock         Launched or captured by  SS                TT               FF               From mean, SS
==============================================================  ============  =======================  ================  ===============  ===============  =============
``tri_valid``, ``tri_data[124:0]``                              ``clk``       ``u_setup`` clock pin    295               218              173              -
``tri_ready``                                                   ``clk``       ``u_setup`` clock pin    295               218              173              -
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``  ``clk``       19 registers             452 to 491 (39)   345 to 378 (33)  283 to 311 (28)  24
``axi_wready``                                                  ``clk``       AXI beat clock gate      392               303              252              -
other ``axi_*`` outputs                                         ``clk``       180 registers            459 to 489 (30)   350 to 373 (23)  287 to 306 (19)  17
``cp_credit_*``                                                 ``clk``       9 registers              469 to 470 (1)    361 to 362 (1)   298 to 299 (1)   7
``cp_ready``, ``cp_done_*``                                     ``clk``       19 registers             461 to 471 (10)   354 to 362 (8)   292 to 299 (7)   16
``scan_in[21:20]``                                              ``clk``       2 registers              453 to 482 (29)   343 to 365 (22)  281 to 298 (17)  23
``scan_out[21:20]``                                             ``clk``       2 registers              482 to 483 (1)    364 to 367 (2)   297 to 300 (3)   7
``scan_in[19:0]``, ``scan_out[19:0]``                           ``clk``       5 partition clock pins   235 to 307 (73)   174 to 234 (60)  139 to 191 (52)  -
``rst_n``                                                       ``clk``       1 register               468               358              295              9
``ring_in_*``                                                   ``ring_clk``  124 registers            253 to 256 (3)    192 to 196 (3)   157 to 161 (3)   2
``ring_out_*``                                                  ``ring_clk``  49 registers             253 to 256 (2)    193 to 195 (2)   159 to 160 (2)   1
``scan_in[22]``                                                 ``ring_clk``  1 register               249               191              157              5
``scan_out[22]``                                                ``ring_clk``  1 register               252               192              157              2
``ring_rst_n``                                                  ``ring_clk``  1 register               249               191              157              5
``scan_en``                                                     ``clk``       6,820 registers          449 to 548 (99)   338 to 410 (71)  274 to 331 (57)  71
``scan_en``                                                     ``clk``       176 clock gates          303 to 407 (104)  236 to 311 (75)  196 to 257 (60)  -
``scan_en``                                                     ``ring_clk``  136 registers            249 to 256 (8)    191 to 196 (5)   157 to 161 (4)   5
==============================================================  ============  =======================  ================  ===============  ===============  =============

Partition clock pins in runs 41 and 42, arrival at the pin and at the partition's registers, in ps:

========  ===========  ===============  ===============  ===============
Revision  Partition    SS               TT               FF
========  ===========  ===============  ===============  ===============
base      ``u_bin0``   228, 460 to 537  169, 338 to 394  136, 268 to 311
base      ``u_bin1``   278, 510 to 587  209, 378 to 433  169, 301 to 344
base      ``u_bin2``   257, 490 to 567  190, 359 to 414  151, 283 to 326
base      ``u_bin3``   255, 488 to 565  194, 363 to 418  157, 290 to 333
base      ``u_setup``  287, 454 to 579  213, 334 to 418  169, 264 to 325
strip     ``u_bin0``   235, 468 to 544  174, 343 to 398  139, 271 to 314
strip     ``u_bin1``   307, 540 to 617  234, 403 to 458  191, 323 to 366
strip     ``u_bin2``   282, 514 to 591  208, 377 to 432  165, 297 to 340
strip     ``u_bin3``   277, 510 to 586  210, 379 to 434  171, 303 to 346
strip     ``u_setup``  295, 459 to 586  218, 338 to 422  173, 267 to 328
========  ===========  ===============  ===============  ===============

Note that ``scan_en`` reaches the partitions, but their timing views carry no check on it, because
they were written in func mode. The top times ``scan_en`` to its own registers and clock gates, and
each partition's own sign-off times it to the partition's registers in shift mode.

Port budgets
------------

The budgets are the input and output delays of ``constraints/binner.sdc``, the same in both
revisions, and count from the mean clock arrival above. Every minimum delay is 0. Each input is
driven by a ``BUFx2_ASAP7_75t_R`` and each output is loaded with 5 fF.

===================  ==============================================================  ===========================  =============  ================  =================
Interface            Inputs                                                          Outputs                      Clock          Input delay, max  Output delay, max
===================  ==============================================================  ===========================  =============  ================  =================
triangles, west      ``tri_valid``, ``tri_data``                                     ``tri_ready``                ``clk``        380 ps            380 ps
AXI4, south          ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``  all other ``axi_*``          ``clk``        470 ps            520 ps
sideband, east       ``cp_credit_valid``, ``cp_credit_count``                        ``cp_ready``, ``cp_done_*``  ``clk``        470 ps            470 ps
register ring, east  ``ring_in_*``                                                   ``ring_out_*``               ``ring_clk``   2,250 ps          2,250 ps
scan, north (func)   ``scan_en``, ``scan_in[21:0]``                                  ``scan_out[21:0]``           ``clk``        236 ps            94 ps
scan, north (func)   ``scan_in[22]``                                                 ``scan_out[22]``             ``ring_clk``   1,250 ps          500 ps
scan, north (shift)  ``scan_en``, ``scan_in``                                        ``scan_out``                 chain's clock  2,500 ps          2,500 ps
===================  ==============================================================  ===========================  =============  ================  =================

The functional budgets stay as they are in shift mode. The scan budgets are a quarter of the
clock's period, except ``scan_out`` in func, where it shows only the last flop of its chain and has
a tenth. ``rst_n`` and ``ring_rst_n`` have no budget. Each is bounded to one ``clk`` period from the
pin to its synchronizer (943 ps in func, 10 ns in shift), without clock latency and without a hold
check.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized in its own domain
inside the block (``rst_n`` by a ``clk`` register, ``ring_rst_n`` by a ``ring_clk`` register), so
both its assertion and its release may be asynchronous. They may be asserted together or alone, at
any time and in any order, and both clocks must run while either is low.

==============  ============  =====================  =================================================================================================================================================
Reset           Domain        Minimum low time       Made up of
==============  ============  =====================  =================================================================================================================================================
``rst_n``       ``clk``       300 ``clk`` cycles     synchronizer and register stages (6 cycles), the AXI drain window (256 cycles) and the ring node's view of the core reset (3 ``ring_clk`` cycles, which must also pass)
``ring_rst_n``  ``ring_clk``  8 ``ring_clk`` cycles  synchronizer (2 cycles) and the return to idle of the handshake between the clocks
==============  ============  =====================  =================================================================================================================================================

What the neighbours see during a reset is given in the binner interface document, section Resets. In
short: ``tri_ready`` and ``cp_ready`` fall no later than the fourth ``clk`` edge after ``rst_n``
falls, and ``cp_ready`` rises within 8 cycles after ``rst_n`` rises. During a core reset the AXI
master completes every burst whose address it has presented, with its remaining beats at zero
strobes, and collects every response. It has at most two bursts' beats to send and one beat that
waits on the channel, since it presents no address while two presented bursts still owe beats. The
drain is complete only if the memory fabric, from the fall of ``rst_n`` until the master takes its
reset, takes every address and beat in the cycle in which it is offered and returns each response
within 200 ``clk`` cycles of the burst's last beat, because the master takes the reset 256 cycles
after it arrives, whatever it is waiting for. From power-up with ``rst_n`` low the master drives no
address and no beat and takes its reset at once, except with a chance of about 2^-57 for each
power-up (binner interface, section Resets), so the fabric may leave its own reset first.
After ``ring_rst_n`` rises, the ring node drops the packets of the first five ``ring_clk`` edges
and serves packets from the sixth edge on.

Bring-up
--------

After ``rst_n`` the binner takes no triangle until software enables it over the register ring:

#. Write RING_BASE (a multiple of 256) and RING_SIZE (in 256-byte lines, at least 65).
#. Write CONTROL with ``enable`` set and the cull settings.
#. For each ``cp_done_valid``, read the batch at the next line of the memory ring, walk it to its
   end word, and return the end word's line count on ``cp_credit_*``.

RING_BASE and RING_SIZE can only be changed while ``enable`` is 0 and every line of the ring is
free. To move the ring, clear ``enable``, keep returning the lines of the batches that are still
reported, wait until CREDITS reads RING_SIZE, and write RING_BASE and RING_SIZE, repeating a write
that is answered VALUE. The next batch is then written at line 0 of the new ring. A core reset
also starts the ring at line 0, with RING_SIZE and RING_BASE at their reset values, and the lines
of batches reported before it must not be returned.

Scan
----

Scan is full mux-D scan with 23 chains, each with its own pin pair on the north edge. In shift mode
``scan_en`` is 1 and both clocks run at 100 MHz, and in functional operation ``scan_en`` must be
held at 0. No chain crosses clocks. The top's pins ``scan_in[4 + 4 p + c]`` and
``scan_out[4 + 4 p + c]`` are those of chain c of ``u_bin<p>``, and ``scan_in[3:0]`` and
``scan_out[3:0]`` those of the setup partition's chains, so no chain is joined to another at the
top. Each flop passes its inverted output to the next, so a chain with an odd number of flops
inverts.

================================  ========================  =======  ============  ==========  ========
Pins (``scan_in``, ``scan_out``)  Level                     Chain    Clock         Flops       Polarity
================================  ========================  =======  ============  ==========  ========
0                                 ``u_setup``               0        ``clk``       697         inverted
1, 2, 3                           ``u_setup``               1, 2, 3  ``clk``       696 each    same
4, 8, 12, 16                      ``u_bin0`` to ``u_bin3``  0        ``clk``       1,283       inverted
5, 9, 13, 17                      ``u_bin0`` to ``u_bin3``  1        ``clk``       1,283       inverted
6, 10, 14, 18                     ``u_bin0`` to ``u_bin3``  2        ``clk``       1,283       inverted
7, 11, 15, 19                     ``u_bin0`` to ``u_bin3``  3        ``clk``       1,282       same
20, 21                            top                       20, 21   ``clk``       3,410 each  same
22                                top                       22       ``ring_clk``  136         same
================================  ========================  =======  ============  ==========  ========

The lengths are those of the chain files that scan stitching writes for each level
(``5_stitch.chains``, for the top those of runs 41 and 42), and are the same in both revisions. The
order of the flops within a chain follows placement, so it differs between the revisions. In the
top's chains the flops behind one clock gate follow each other within 10 um of a placement band,
so that few shift paths run between two gated trees, whose arrivals can move apart in routing. The
longest chains take 3,410 shift cycles, 34.1 us at 100 MHz.

The scan flush (``scripts/scan_flush``, as ``make scan-flush-hierarchy-final-binner-REVISION`` runs
it) shifted 128 random bits through all 23 pin pairs of each revision, on the final netlists of runs
41 and 42 and of every partition, and every bit came out right in both (``23 passed, 0 failed``,
in the ``make signoff`` of commit ``2058c21``).

Supply
------

The block's supply pins are its M9 straps, 1.6 um wide and running north to south between the
outermost M8 straps of their net: 15 of VDD at x = 16.2 um and every 21.6 um up to 318.6 um, from
y = 10.0 to 162.8 um, and 16 of VSS at x = 5.4 um and every 21.6 um up to 329.4 um, from y = 4.6 to
168.2 um. They stand at the same places in both revisions. The chip's grid must
connect to every one of them. The ends of the M8 straps and M1 rails at the block's edges are
supply pins too, but serve only abutment.

The static drop limit of 2.5% per rail is shared between the levels because their drops add: 1.0%
inside a partition and 1.5% in the top, measured from the M9 straps with ideal supplies at TT
(0.7 V). The chip's own drop up to the M9 straps comes on top of that. For the drop each 128x64
memory draws 1.4 mW and each 64x64 memory 0.8 mW (binner specification, section Memories).

Static drop, from the IR reports of each level's sign-off:

======================  =====  =============================================  ==============================================  ==========
Level                   Limit  VDD                                            VSS                                             Run
======================  =====  =============================================  ==============================================  ==========
top, ``binner-base``    1.5%   1.14% (7.97 mV at ``hold10141`` in C1)         0.92% (6.41 mV at ``clkbuf_0_clk`` in C1)       41
top, ``binner-strip``   1.5%   0.99% (6.91 mV at ``u_staging.g_wide.u_low``)  1.05% (7.32 mV at ``clkbuf_leaf_2_clk`` in C2)  42
bin partition           1.0%   0.30%                                          0.23%                                           22f
setup partition, base   1.0%   0.35%                                          0.41%                                           22g
setup partition, strip  1.0%   0.38%                                          0.46%                                           22g, again
======================  =====  =============================================  ==============================================  ==========

The strip setup partition's figures are from its sign-off run again on its current GDS.

Power
-----

The block draws an estimated 76.2 mW at TT (``binner-base``, run 41) or 76.7 mW (``binner-strip``,
run 42) with the activity of the testbench's sustained workload (``test=workload``, 2,864 ns of
simulation without cell delays at ``clk`` 0.943 ns and ``ring_clk`` 5 ns, in func mode), by the
whole sign-off of each. It is an estimate, because the SRAM views are typical-only scaled abstracts
and glitch power is left out. Each partition counts with the figure of its own sign-off at the same
workload.

Power at the workload, in mW:

========================================  =======================  ========================
Part                                      ``binner-base``, run 41  ``binner-strip``, run 42
========================================  =======================  ========================
top's clock tree                                             1.85                      2.09
top's registers                                              2.27                      2.28
top's logic                                                  3.09                      3.21
four bin partitions (4 x 14.03, run 22f)                    56.10                     56.10
setup partition (run 22g)                                   10.74                     10.92
staging memories                                             2.15                      2.15
total                                                       76.20                     76.75
========================================  =======================  ========================

The workload's energy is 218.3 nJ (``binner-base``) and 219.8 nJ (``binner-strip``).

Differences between the revisions
---------------------------------

==================  ============================  ======================================================================
Item                ``binner-base``, run 41       ``binner-strip``, run 42
==================  ============================  ======================================================================
die                 338.634 x 172.53 um           331.83 x 172.53 um
east edge           x = 338.634 um                x = 331.83 um, the same pins in the same order and at the same heights
setup partition     33.642 um wide                30.618 um wide, its own layout and timing view
bin partitions      at x = 44.928 and 196.56 um   the same layout, 4.752 um and 6.912 um further west
channels C1 and C2  9.99 and 9.666 um             8.262 and 7.506 um
added M7 straps     VSS in C1, VSS and VDD in C2  two VDD in C1, VSS and VDD in C2
``clk`` at SS       448 ps mean insertion delay   476 ps mean insertion delay
``ring_clk`` at SS  289 ps mean insertion delay   254 ps mean insertion delay
sign-off            ``SIGNOFF PASS``, 29 checks   ``SIGNOFF PASS``, 29 checks
==================  ============================  ======================================================================

The west, south and north pins, the clock and reset pins, the scan pins and the M9 straps are
identical in the two revisions, so a chip floorplan can take either block in the same place with
only its east neighbour moved. Their clock insertion delays differ, though. At SS the strip's mean
``clk`` arrival is 476 ps against 448 ps for the base, 28 ps later, and its mean ``ring_clk``
arrival 254 ps against 289 ps, 35 ps earlier. The chip's tree must therefore be balanced to the
revision that it takes. Runs 39 and 40 stood 95 ps apart on ``clk``, before the strip's trunk was
built of BUFx12 alone with its root beside the clock pin (binner specification, section Clock
trees). Release 1.3's strip (run 45) brings its mean ``clk`` arrival to within 12 ps of the base's
by delay buffers at its root (section Release 1.3), so the chip's tree sees nearly the same
insertion delay in both steppings.

Two of the strip's VDD straps are placed after the clock tree: C1's western added strap is moved to
1 um from the setup partition, and a copy of a C2 strap is placed 1 um from the west bin
partitions. Both shorten the rails from the channels' west ends to their stacks (binner
specification, section Power).

Both revisions are built from one RTL, so the strip's record merge, header and reset logic are the
same RTL as the base's. The merge selects its word a stage after its compare, and the header reads
the next batch's first window beside the held or stepped one. Since release 1.0 each top unit and
record queue also registers its own copy of the core reset beside its logic, which leaves every
reset edge at the ports where it was (binner microarchitecture, section Top). Their logic differs
between the revisions only in its placement, wiring and clock tree.

The integrator must keep:

- every pin where the layout puts it, since the budgets and the tree were built for those places;
- every M9 strap connected to the chip's grid, since the drop is measured from all of them;
- ``clk`` and ``ring_clk`` entering only at their pins, with nothing inserted in the block's trees;
- the partitions' timing views and layouts of the same run, since the top's timing and its sign-off
  hold for those alone (runs 22f and 22g), and the partitions are not delivered apart;
- ``scan_en`` at 0 outside shift, since the functional timing assumes it.

Sign-off state
--------------

Both revisions are signed off, and release 1.5 is made from commit ``62ed889``. One ``make
signoff`` from a clean checkout of that commit rebuilt every level, both tops from the mended RTL,
gave ``SIGNOFF PASS`` for each of the five configurations and passed the project's scripts, and the
release bars passed on each configuration (runs/release-1.5.rst). The partitions are those of
releases 1.1 to 1.4. Releases 1.1 (commit ``2058c21``, runs 41 and 42), 1.2 (commit ``dcec294``,
runs 43 and 44), 1.3 (commit ``1d50cc8``, runs 43 and 45) and 1.4 (commit ``024b024``, runs 46 and
47) passed the same way. The figures below are those of the whole sign-off.

===================================================  =======================  ========================  =======================  ========================
Check                                                ``binner-base``, run 48  ``binner-strip``, run 49  ``binner-base``, run 46  ``binner-strip``, run 47
===================================================  =======================  ========================  =======================  ========================
setup, func, SS                                      +34.6 ps                 +24.0 ps                  +13.2 ps                 +21.4 ps
hold, FF                                             +6.9 ps                  +8.4 ps                   +7.9 ps                  +12.9 ps
port skew at SS, ``clk`` (at most 47.15 ps in func)  16.0 ps                  19.9 ps                   20.8 ps                  14.0 ps
clock slew at TT (at most 60 ps)                     43.7 ps                  36.0 ps                   31.3 ps                  30.6 ps
static drop (at most 1.5%)                           0.98% VDD, 0.97% VSS     1.04% VDD, 1.21% VSS      1.01% VDD, 0.87% VSS     1.09% VDD, 1.07% VSS
DRC deck                                             passes                   passes                    passes                   passes
power at TT, workload                                76.4 mW                  76.5 mW                   76.3 mW                  76.3 mW
===================================================  =======================  ========================  =======================  ========================

Hand-off views
--------------

``make handoff`` builds the views of both revisions from their final layouts, into
``build/handoff/binner-base/`` and ``build/handoff/binner-strip/``, and then checks them with
``scripts/check_handoff.py``. The partitions are part of the block and have no views of their own.
Figures that rest on the SRAM views are estimates, because the PDK has no such memories and their
views are the project's own.

==============================  ================================================================
File                            Contents
==============================  ================================================================
``binner.gds``                  merged layout, with the cells, memories and partitions
``binner.lef``                  abstract with pins, supply pins and blockages by layer
``binner.v``                    final netlist, with scan
``binner_CORNER.spef``          parasitics for ``ss``, ``tt`` and ``ff``
``binner_MODE_CORNER.lib``      timing model for ``func`` and ``shift`` at each corner
``binner_MODE.sdc``             constraints of ``func`` and ``shift``
==============================  ================================================================

The LEF repeats every pin of the final DEF on its layer and at its place. VDD (``USE POWER``)
and VSS (``USE GROUND``) carry the ends of the M8 straps and M1 rails at the edges and every M9
strap of the block (15 of VDD and 16 of VSS). The chip's grid connects to the M9 straps. M9 has
no blockage, since all its metal is supply pins. M1 to M8 are blocked over the whole block and
opened only at the signal pins, so the M8 strap ends can be reached only by abutment. The
blockages reach a few tens of nanometres past the north and south edges, by the half width of the
M1 rails and, on M3, M5 and M7, by the end-of-line margin that the pin openings add.

Each SDC is ``constraints/binner.sdc`` with its mode and a built clock tree fixed at the top, so
that clocks are propagated and port budgets stand against the mean clock arrival, and without
``set_driving_cell``. It still sources the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``, which the chip's timer must provide.

Each Liberty model is written in a session of its own with one corner loaded, from the SDC of its
mode and the SPEF of its corner. The models leave out exceptions given with ``-to`` or
``-through``, which here are the bounds and hold exceptions between ``clk`` and ``ring_clk``.
The kit has one extraction rules file, with one model, so the three SPEFs are the same
extraction. The corners differ only in the Liberty of the cells, memories and partitions.
