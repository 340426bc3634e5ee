Integration notes
=================

The binner is delivered as one hard block for each revision (``binner-base`` and ``binner-strip``),
both built from the same RTL. Each holds the setup partition, four bin partitions and two record
staging memories under a top level of its own. The first stepping uses ``binner-base``, and the
strip revision is 6.804 um narrower at its east edge for the next one. The ports, formats and
register map are given in the binner interface document, the floorplan and budgets in the binner
specification, and every pin's place in the pin order documents of the two revisions (Pin order of
binner-base, Pin order of binner-strip).

Figures below come from the final layouts of run 36 in the run table (Runs). For ``binner-base``
that is the layout that passed its whole sign-off. For ``binner-strip`` it is the layout of run
36's flow, whose first whole sign-off fails (see Sign-off state). Figures that rest on the SRAM
views are estimates, because the PDK has no such memories and their views are scaled from a
typical-only abstract.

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
``clk``       north, M5, x = 35.148 um  0.943 ns      10 ns          30 ps, 8 ps                  6,729 registers, 175 clock gates, 5 partitions, 2 memories
``ring_clk``  north, M5, x = 35.292 um  5 ns          10 ns          150 ps, 150 ps               136 registers of the ring node
============  ========================  ============  =============  ===========================  ==========================================================

The two clocks are asynchronous, and every crossing between them is inside the ring node, behind
synchronizers. Each clock enters only at its pin, and the block builds its own tree from a root
buffer near the pin. The partitions and the staging memories are fed by chains of their own from
that tree (Floorplan of binner-base, section Clock entry).

Port budgets count from the mean clock arrival at the block's registers (the constraints name the
register nearest that mean as the reference pin). The chip's tree must therefore treat ``clk`` and
``ring_clk`` of the block as sinks with the insertion delay below, so that the block's mean
register sees the edge when the chip's own registers do. The arrivals are the clock latency at a
register's clock pin, midway between its early and late arrival with 5% on-chip variation.

Insertion delay, mean and range over every register of the clock:

========  ============  ================  ================  ================
Revision  Clock         SS                TT                FF
========  ============  ================  ================  ================
base      ``clk``       450 (423 to 518)  339 (318 to 393)  275 (257 to 321)
base      ``ring_clk``  257 (254 to 258)  199 (196 to 200)  165 (162 to 166)
strip     ``clk``       441 (410 to 505)  332 (305 to 387)  269 (244 to 318)
strip     ``ring_clk``  274 (270 to 276)  210 (207 to 212)  173 (170 to 175)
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
take the clock a further 166 to 292 ps (setup partition) or 233 to 310 ps (bin partition) later at
SS, by the minimum and maximum clock tree path of its timing view (table below).

Port registers of ``binner-base``, run 36, arrival in ps:

==============================================================  ============  =======================  ================  ===============  ===============  =============
Ports                                                           Clock         Launched or captured by  SS                TT               FF               From mean, SS
==============================================================  ============  =======================  ================  ===============  ===============  =============
``tri_valid``, ``tri_data[124:0]``                              ``clk``       ``u_setup`` clock pin    272               200              157              -
``tri_ready``                                                   ``clk``       ``u_setup`` clock pin    272               200              157              -
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``  ``clk``       19 registers             440 to 448 (8)    329 to 339 (10)  267 to 277 (10)  10
``axi_wready``                                                  ``clk``       AXI beat clock gate      348               265              218              -
other ``axi_*`` outputs                                         ``clk``       180 registers            440 to 460 (20)   332 to 351 (19)  270 to 288 (18)  11
``cp_credit_*``                                                 ``clk``       9 registers              451 to 452 (1)    344 to 345 (1)   282 to 283 (1)   2
``cp_ready``, ``cp_done_*``                                     ``clk``       19 registers             451 to 472 (20)   344 to 366 (22)  282 to 304 (22)  21
``scan_in[21:20]``                                              ``clk``       2 registers              437 to 443 (6)    331 to 332 (1)   267 to 271 (4)   13
``scan_out[21:20]``                                             ``clk``       2 registers              443 to 444 (0)    331 to 332 (1)   267 to 269 (2)   7
``scan_in[19:0]``, ``scan_out[19:0]``                           ``clk``       5 partition clock pins   212 to 274 (62)   156 to 200 (45)  123 to 158 (34)  -
``rst_n``                                                       ``clk``       1 register               439               332              272              11
``ring_in_*``                                                   ``ring_clk``  124 registers            255 to 258 (3)    197 to 200 (3)   163 to 166 (2)   2
``ring_out_*``                                                  ``ring_clk``  49 registers             257 to 258 (1)    199 to 200 (1)   164 to 166 (1)   1
``scan_in[22]``                                                 ``ring_clk``  1 register               254               197              164              3
``scan_out[22]``                                                ``ring_clk``  1 register               254               196              162              3
``ring_rst_n``                                                  ``ring_clk``  1 register               254               197              164              3
``scan_en``                                                     ``clk``       6,729 registers          423 to 518 (95)   318 to 393 (76)  257 to 321 (64)  68
``scan_en``                                                     ``clk``       175 clock gates          292 to 410 (118)  223 to 314 (92)  184 to 259 (75)  -
``scan_en``                                                     ``ring_clk``  136 registers            254 to 258 (4)    196 to 200 (4)   162 to 166 (4)   3
==============================================================  ============  =======================  ================  ===============  ===============  =============

Port registers of ``binner-strip``, run 36's flow, arrival in ps:

==============================================================  ============  =======================  ===============  ===============  ===============  =============
Ports                                                           Clock         Launched or captured by  SS               TT               FF               From mean, SS
==============================================================  ============  =======================  ===============  ===============  ===============  =============
``tri_valid``, ``tri_data[124:0]``                              ``clk``       ``u_setup`` clock pin    292              215              170              -
``tri_ready``                                                   ``clk``       ``u_setup`` clock pin    292              215              170              -
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``  ``clk``       19 registers             421 to 428 (7)   316 to 321 (5)   254 to 263 (8)   20
``axi_wready``                                                  ``clk``       AXI beat clock gate      322              244              200              -
other ``axi_*`` outputs                                         ``clk``       180 registers            411 to 466 (54)  305 to 360 (55)  244 to 298 (54)  30
``cp_credit_*``                                                 ``clk``       9 registers              422 to 424 (2)   321 to 323 (2)   263 to 264 (2)   19
``cp_ready``, ``cp_done_*``                                     ``clk``       19 registers             420 to 424 (3)   314 to 322 (9)   253 to 264 (12)  21
``scan_in[21:20]``                                              ``clk``       2 registers              434 to 463 (29)  330 to 350 (21)  270 to 286 (16)  22
``scan_out[21:20]``                                             ``clk``       2 registers              459 to 465 (6)   349 to 352 (4)   285 to 288 (2)   24
``scan_in[19:0]``, ``scan_out[19:0]``                           ``clk``       5 partition clock pins   239 to 292 (53)  178 to 215 (37)  142 to 172 (30)  -
``rst_n``                                                       ``clk``       1 register               412              305              244              30
``ring_in_*``                                                   ``ring_clk``  124 registers            271 to 276 (4)   208 to 212 (4)   171 to 175 (4)   2
``ring_out_*``                                                  ``ring_clk``  49 registers             274 to 276 (2)   209 to 212 (2)   173 to 175 (2)   2
``scan_in[22]``                                                 ``ring_clk``  1 register               270              208              172              3
``scan_out[22]``                                                ``ring_clk``  1 register               270              207              170              3
``ring_rst_n``                                                  ``ring_clk``  1 register               270              208              172              3
``scan_en``                                                     ``clk``       6,729 registers          410 to 505 (95)  305 to 387 (81)  244 to 318 (74)  64
``scan_en``                                                     ``clk``       175 clock gates          288 to 384 (96)  222 to 295 (73)  182 to 244 (62)  -
``scan_en``                                                     ``ring_clk``  136 registers            270 to 276 (5)   207 to 212 (5)   170 to 175 (5)   3
==============================================================  ============  =======================  ===============  ===============  ===============  =============

Partition clock pins, arrival at the pin and at the partition's registers, in ps:

========  ===========  ===============  ===============  ===============
Revision  Partition    SS               TT               FF
========  ===========  ===============  ===============  ===============
base      ``u_bin0``   212, 446 to 522  156, 325 to 380  123, 256 to 299
base      ``u_bin1``   249, 481 to 558  186, 355 to 410  149, 282 to 325
base      ``u_bin2``   274, 507 to 584  200, 370 to 425  158, 291 to 334
base      ``u_bin3``   229, 462 to 539  174, 343 to 398  141, 274 to 317
base      ``u_setup``  272, 439 to 565  200, 321 to 405  157, 252 to 314
strip     ``u_bin0``   239, 473 to 550  178, 347 to 402  142, 275 to 318
strip     ``u_bin1``   284, 516 to 593  213, 382 to 438  172, 305 to 348
strip     ``u_bin2``   244, 479 to 556  179, 350 to 405  142, 275 to 318
strip     ``u_bin3``   274, 507 to 584  208, 378 to 433  170, 303 to 346
strip     ``u_setup``  292, 456 to 583  215, 334 to 419  170, 264 to 325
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
``rst_n``       ``clk``       300 ``clk`` cycles     synchronizer and register stages (6 cycles), the AXI drain window (256 cycles) and the ring node's view of the core reset (3 ``ring_clk`` cycles)
``ring_rst_n``  ``ring_clk``  8 ``ring_clk`` cycles  synchronizer (2 cycles) and the return to idle of the handshake between the clocks
==============  ============  =====================  =================================================================================================================================================

What the neighbours see during a reset is given in the binner interface document, section Resets.
In short: ``tri_ready`` and ``cp_ready`` fall no later than the fourth ``clk`` edge after ``rst_n``
falls, and ``cp_ready`` rises within 8 cycles after ``rst_n`` rises. During a core reset the AXI
master completes every burst whose address it has presented, with its remaining beats at zero
strobes, and collects every response. The memory fabric must return each response within 200
``clk`` cycles of the burst's last beat, because the master takes the reset 256 cycles after it
arrives, whatever it is waiting for.
After ``ring_rst_n`` rises, the ring node drops the packets of the first five ``ring_clk`` edges
and serves packets from the sixth edge on.

Bring-up
--------

After ``rst_n`` the binner takes no triangle until software enables it over the register ring:

#. Write RING_BASE (a multiple of 256) and RING_SIZE (in 256-byte lines, at least 65).
#. Write CONTROL with ``enable`` set and the cull settings.
#. For each ``cp_done_valid``, read the batch at the next line of the memory ring, walk it to its
   end word, and return the end word's line count on ``cp_credit_*``.

RING_BASE and RING_SIZE can only be changed while ``enable`` is 0.

Scan
----

Scan is full mux-D scan with 23 chains, each with its own pin pair on the north edge. In shift mode
``scan_en`` is 1 and both clocks run at 100 MHz, and in functional operation ``scan_en`` must be
held at 0. No chain crosses clocks. The top's pins ``scan_in[4 + 4 p + c]`` and
``scan_out[4 + 4 p + c]`` are those of chain c of ``u_bin<p>``, and ``scan_in[3:0]`` and
``scan_out[3:0]`` those of the setup partition's chains, so no chain is joined to another at the
top. Each flop passes its inverted output to the next, so a chain with an odd number of flops
inverts.

================================  ========================  =======  ============  ========  ========
Pins (``scan_in``, ``scan_out``)  Level                     Chain    Clock         Flops     Polarity
================================  ========================  =======  ============  ========  ========
0                                 ``u_setup``               0        ``clk``       697       inverted
1, 2, 3                           ``u_setup``               1, 2, 3  ``clk``       696 each  same
4, 8, 12, 16                      ``u_bin0`` to ``u_bin3``  0        ``clk``       1,283     inverted
5, 9, 13, 17                      ``u_bin0`` to ``u_bin3``  1        ``clk``       1,283     inverted
6, 10, 14, 18                     ``u_bin0`` to ``u_bin3``  2        ``clk``       1,283     inverted
7, 11, 15, 19                     ``u_bin0`` to ``u_bin3``  3        ``clk``       1,282     same
20                                top                       20       ``clk``       3,365     inverted
21                                top                       21       ``clk``       3,364     same
22                                top                       22       ``ring_clk``  136       same
================================  ========================  =======  ============  ========  ========

The lengths are those of the chain files that scan stitching writes for each level
(``5_stitch.chains``), and are the same in both revisions. The order of the flops within a chain
differs between the revisions, since it follows placement. The longest chain takes 3,365 shift
cycles, 33.7 us at 100 MHz. The scan flush (``scripts/scan_flush``, as ``make
scan-flush-hierarchy-final-binner-REVISION`` runs it) shifted 128 random bits through all 23 pin
pairs of each revision, on the final netlists of run 36 of the top and of every partition, and
every bit came out right in both (``23 passed, 0 failed``).

Supply
------

The block's supply pins are its M9 straps, 1.6 um wide and running north to south over the full
height: 15 of VDD at x = 16.2 um and every 21.6 um up to 318.6 um, and 16 of VSS at x = 5.4 um and
every 21.6 um up to 329.4 um. They stand at the same places in both revisions. The chip's grid must
connect to every one of them. The ends of the M8 straps and M1 rails at the block's edges are
supply pins too, but serve only abutment.

The static drop limit of 2.5% per rail is shared between the levels because their drops add: 1.0%
inside a partition and 1.5% in the top, measured from the M9 straps with ideal supplies at TT
(0.7 V). The chip's own drop up to the M9 straps comes on top of that. For the drop each 128x64
memory draws 1.4 mW and each 64x64 memory 0.8 mW (binner specification, section Memories).

Static drop, from the sign-off's IR reports:

======================  =====  =============================================  =================================================  ==========
Level                   Limit  VDD                                            VSS                                                Run
======================  =====  =============================================  =================================================  ==========
top, ``binner-base``    1.5%   0.98% (6.88 mV at ``u_staging.g_wide.u_low``)  1.31% (9.18 mV at ``clkbuf_leaf_18_clk``)          36
top, ``binner-strip``   1.5%   1.88% (13.2 mV at ``hold10566`` in C1), fails  2.29% (16.0 mV at ``load_slew2405`` in C2), fails  36's flow
bin partition           1.0%   0.30%                                          0.23%                                              22f
setup partition, base   1.0%   0.35%                                          0.41%                                              22g
setup partition, strip  1.0%   0.38%                                          0.46%                                              22g, again
======================  =====  =============================================  =================================================  ==========

The strip setup partition's figures are from its sign-off run again on its current GDS.

Power
-----

The base block draws an estimated 75.9 mW at TT with the activity of the testbench's sustained
workload (``test=workload``, 2,864 ns of simulation without cell delays at ``clk`` 0.943 ns and
``ring_clk`` 5 ns, in func mode), by run 36's sign-off. It is an estimate, because the SRAM
views are typical-only scaled abstracts and glitch power is left out. Each partition counts with
the figure of its own sign-off at the same workload.

Power of ``binner-base`` at the workload, run 36:

========================================  =====
Part                                      mW
========================================  =====
top's clock tree                          1.65
top's registers                           2.23
top's logic                               2.99
four bin partitions (4 x 14.03, run 22f)  56.10
setup partition (run 22g)                 10.74
staging memories                          2.15
total                                     75.86
========================================  =====

The workload's energy is 217.3 nJ. The strip's first whole sign-off gave 65.7 mW, but counted its
setup partition only by its timing view, so that figure is not used. The strip's setup partition
drew 10.92 mW in its own sign-off, against 10.74 mW for the base.

Differences between the revisions
---------------------------------

==================  ===========================  ======================================================================
Item                ``binner-base``              ``binner-strip``
==================  ===========================  ======================================================================
die                 338.634 x 172.53 um          331.83 x 172.53 um
east edge           x = 338.634 um               x = 331.83 um, the same pins in the same order and at the same heights
setup partition     33.642 um wide               30.618 um wide, its own layout and timing view
bin partitions      at x = 44.928 and 196.56 um  the same layout, 5.184 um and 6.912 um further west
channels C1 and C2  9.99 and 9.666 um            7.83 and 7.938 um
``clk`` at SS       450 ps mean insertion delay  441 ps mean insertion delay
sign-off            passes (run 36)              fails (first whole sign-off, run 36's flow)
==================  ===========================  ======================================================================

The west, south and north pins, the clock and reset pins, the scan pins and the M9 straps are
identical in the two revisions, so a chip floorplan can take either block in the same place with
only its east neighbour moved.

The integrator must keep:

- every pin where the layout puts it, since the budgets and the tree were built for those places;
- every M9 strap connected to the chip's grid, since the drop is measured from all of them;
- ``clk`` and ``ring_clk`` entering only at their pins, with nothing inserted in the block's trees;
- the partitions' timing views and layouts of the same run, since the top's timing and its sign-off
  hold for those alone (runs 22f and 22g), and the partitions are not delivered apart;
- ``scan_en`` at 0 outside shift, since the functional timing assumes it.

Sign-off state
--------------

``binner-base`` passed its whole sign-off in run 36 (``SIGNOFF PASS binner-base: 29 passed``).
``binner-strip`` had its first whole sign-off on the layout of run 36's flow, which fails
(``SIGNOFF FAIL binner-strip (not signed off): 23 passed; failed: ir, drc, slack, clocks,
electrical, levels, record``). Its misses stand in the project's pending list and are described in
the run record of the third pass of the top (Third pass of the top, section Strip sign-off).

===================================================  =======================  ===============================================================================
Check                                                ``binner-base``, run 36  ``binner-strip``, run 36's flow
===================================================  =======================  ===============================================================================
setup, func, SS                                      +13.2 ps                 -99.0 ps on the header's bank ID path, 40 endpoints, fails
hold, FF                                             +10.1 ps                 -17.5 ps on scan-in paths between record queue entries, 15 endpoints, fails
port skew at SS, ``clk`` (at most 47.15 ps in func)  22.3 ps                  24.9 ps
clock slew at TT (at most 60 ps)                     40.7 ps                  61.5 ps at 8 of the header's clock pins, fails
slew (at most 0.32 ns)                               passes                   0.362 ns and 0.322 ns at 2 pins, fails
static drop (at most 1.5%)                           0.98% VDD, 1.31% VSS     1.88% VDD, 2.29% VSS, fails
DRC (123 of 612 windows)                             passes                   4 M5.S.2 markers below the bin partitions' south pins, fails
levels                                               passes                   the strip setup partition's GDS was written again after its own sign-off, fails
power at TT, workload                                75.9 mW                  65.7 mW, without the setup partition's own figure
===================================================  =======================  ===============================================================================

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
