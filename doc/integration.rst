Integration notes
=================

The binner is delivered as one hard block for each revision (``binner-base`` and ``binner-strip``),
both built from the same RTL. Each holds the setup partition, four bin partitions and two record
staging memories under a top level of its own. The first stepping uses ``binner-base``, and the
strip revision is 6.804 um narrower at its east edge for the next one. The ports, formats and
register map are given in the binner interface document, the floorplan and budgets in the binner
specification, and every pin's place in the pin order documents of the two revisions (Pin order of
binner-base, Pin order of binner-strip).

Figures below come from the final layouts of run 39 (``binner-base``) and run 40
(``binner-strip``) in the run table (Runs), both built by the flow of commit b3fcac5, and from the
whole sign-off of each (see Sign-off state). Figures that rest on the SRAM views are estimates,
because the PDK has no such memories and their views are scaled from a typical-only abstract.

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
``clk``       north, M5, x = 35.148 um  0.943 ns      10 ns          30 ps, 8 ps                  6,809 registers, 176 clock gates, 5 partitions, 2 memories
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

Insertion delay in runs 39 and 40, mean and range over every register of the clock:

========  ============  ================  ================  ================
Revision  Clock         SS                TT                FF
========  ============  ================  ================  ================
base      ``clk``       430 (408 to 474)  324 (305 to 354)  262 (246 to 291)
base      ``ring_clk``  264 (259 to 265)  204 (201 to 205)  169 (167 to 170)
strip     ``clk``       525 (491 to 555)  396 (372 to 423)  322 (303 to 346)
strip     ``ring_clk``  302 (296 to 303)  231 (229 to 232)  191 (190 to 192)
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
partition) or 233 to 312 ps (bin partition) later at SS, by the minimum and maximum clock tree path
of its timing view (table below).

Port registers of ``binner-base``, run 39, arrival in ps:

==============================================================  ============  =======================  ===============  ===============  ===============  =============
Ports                                                           Clock         Launched or captured by  SS               TT               FF               From mean, SS
==============================================================  ============  =======================  ===============  ===============  ===============  =============
``tri_valid``, ``tri_data[124:0]``                              ``clk``       ``u_setup`` clock pin    267              199              159              -
``tri_ready``                                                   ``clk``       ``u_setup`` clock pin    267              199              159              -
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``  ``clk``       19 registers             428 to 438 (10)  323 to 332 (10)  262 to 272 (10)  7
``axi_wready``                                                  ``clk``       AXI beat clock gate      320              246              203              -
other ``axi_*`` outputs                                         ``clk``       180 registers            422 to 436 (13)  320 to 330 (10)  260 to 270 (11)  8
``cp_credit_*``                                                 ``clk``       9 registers              425 to 426 (2)   324 to 326 (2)   266 to 267 (1)   6
``cp_ready``, ``cp_done_*``                                     ``clk``       19 registers             425 to 426 (1)   324 to 325 (1)   266              6
``scan_in[21:20]``                                              ``clk``       2 registers              414 to 431 (17)  310 to 324 (14)  250 to 263 (14)  17
``scan_out[21:20]``                                             ``clk``       2 registers              414 to 434 (21)  309 to 327 (18)  249 to 266 (16)  17
``scan_in[19:0]``, ``scan_out[19:0]``                           ``clk``       5 partition clock pins   213 to 267 (54)  154 to 199 (44)  120 to 159 (38)  -
``rst_n``                                                       ``clk``       1 register               423              320              260              7
``ring_in_*``                                                   ``ring_clk``  124 registers            262 to 265 (3)   202 to 205 (3)   167 to 170 (3)   2
``ring_out_*``                                                  ``ring_clk``  49 registers             263 to 265 (2)   203 to 205 (2)   168 to 170 (2)   1
``scan_in[22]``                                                 ``ring_clk``  1 register               262              204              170              2
``scan_out[22]``                                                ``ring_clk``  1 register               259              201              168              5
``ring_rst_n``                                                  ``ring_clk``  1 register               262              204              170              2
``scan_en``                                                     ``clk``       6,809 registers          408 to 474 (66)  305 to 354 (49)  246 to 291 (46)  43
``scan_en``                                                     ``clk``       176 clock gates          285 to 376 (91)  218 to 286 (69)  179 to 235 (56)  -
``scan_en``                                                     ``ring_clk``  136 registers            259 to 265 (6)   201 to 205 (4)   167 to 170 (3)   5
==============================================================  ============  =======================  ===============  ===============  ===============  =============

Port registers of ``binner-strip``, run 40, arrival in ps:

==============================================================  ============  =======================  ================  ===============  ===============  =============
Ports                                                           Clock         Launched or captured by  SS                TT               FF               From mean, SS
==============================================================  ============  =======================  ================  ===============  ===============  =============
``tri_valid``, ``tri_data[124:0]``                              ``clk``       ``u_setup`` clock pin    323               238              188              -
``tri_ready``                                                   ``clk``       ``u_setup`` clock pin    323               238              188              -
``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``  ``clk``       19 registers             515 to 530 (16)   390 to 403 (13)  319 to 330 (11)  10
``axi_wready``                                                  ``clk``       AXI beat clock gate      415               317              260              -
other ``axi_*`` outputs                                         ``clk``       180 registers            515 to 529 (14)   390 to 401 (11)  316 to 328 (12)  10
``cp_credit_*``                                                 ``clk``       9 registers              512 to 513 (1)    388 to 389 (1)   316 to 317 (1)   13
``cp_ready``, ``cp_done_*``                                     ``clk``       19 registers             509 to 514 (5)    386 to 389 (4)   315 to 318 (3)   16
``scan_in[21:20]``                                              ``clk``       2 registers              545 to 546 (1)    415 to 416 (1)   339 to 341 (1)   21
``scan_out[21:20]``                                             ``clk``       2 registers              545 to 554 (10)   415 to 422 (8)   339 to 346 (7)   29
``scan_in[19:0]``, ``scan_out[19:0]``                           ``clk``       5 partition clock pins   261 to 323 (62)   193 to 238 (45)  154 to 188 (34)  -
``rst_n``                                                       ``clk``       1 register               517               392              321              8
``ring_in_*``                                                   ``ring_clk``  124 registers            301 to 303 (2)    230 to 232 (2)   190 to 192 (2)   1
``ring_out_*``                                                  ``ring_clk``  49 registers             301 to 303 (2)    230 to 232 (2)   190 to 192 (2)   1
``scan_in[22]``                                                 ``ring_clk``  1 register               296               229              190              6
``scan_out[22]``                                                ``ring_clk``  1 register               296               229              190              6
``ring_rst_n``                                                  ``ring_clk``  1 register               296               229              190              6
``scan_en``                                                     ``clk``       6,809 registers          491 to 555 (63)   372 to 423 (50)  303 to 346 (43)  34
``scan_en``                                                     ``clk``       176 clock gates          362 to 480 (118)  277 to 369 (92)  228 to 305 (78)  -
``scan_en``                                                     ``ring_clk``  136 registers            296 to 303 (7)    229 to 232 (3)   190 to 192 (2)   6
==============================================================  ============  =======================  ================  ===============  ===============  =============

Partition clock pins in runs 39 and 40, arrival at the pin and at the partition's registers, in ps:

========  ===========  ===============  ===============  ===============
Revision  Partition    SS               TT               FF
========  ===========  ===============  ===============  ===============
base      ``u_bin0``   213, 446 to 523  154, 324 to 379  120, 253 to 296
base      ``u_bin1``   234, 466 to 543  180, 349 to 404  149, 281 to 324
base      ``u_bin2``   235, 468 to 545  175, 344 to 399  139, 272 to 315
base      ``u_bin3``   233, 466 to 543  177, 347 to 402  145, 278 to 321
base      ``u_setup``  267, 433 to 559  199, 320 to 404  159, 254 to 315
strip     ``u_bin0``   261, 494 to 571  193, 362 to 417  154, 286 to 329
strip     ``u_bin1``   293, 525 to 602  216, 385 to 440  172, 304 to 347
strip     ``u_bin2``   293, 528 to 605  215, 385 to 440  169, 303 to 346
strip     ``u_bin3``   297, 532 to 609  221, 391 to 446  176, 310 to 353
strip     ``u_setup``  323, 487 to 614  238, 357 to 442  188, 282 to 343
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
20                                top                       20       ``clk``       3,405     inverted
21                                top                       21       ``clk``       3,404     same
22                                top                       22       ``ring_clk``  136       same
================================  ========================  =======  ============  ========  ========

The lengths are those of the chain files that scan stitching writes for each level
(``5_stitch.chains``, for the top those of runs 39 and 40), and are the same in both revisions. The
order of the flops within a chain follows placement, so it differs between the revisions. In the
top's chains the flops behind one clock gate follow each other within 10 um of a placement band,
so that few shift paths run between two gated trees, whose arrivals can move apart in routing. The
longest chain takes 3,405 shift cycles, 34.1 us at 100 MHz.

The scan flush (``scripts/scan_flush``, as ``make scan-flush-hierarchy-final-binner-REVISION`` runs
it) shifted 128 random bits through all 23 pin pairs of each revision, on the final netlists of runs
39 and 40 and of every partition, and every bit came out right in both (``23 passed, 0 failed``,
in the ``make signoff`` of commit ``b3fcac5``).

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

======================  =====  =====================================================  =====================================================  ==========
Level                   Limit  VDD                                                    VSS                                                    Run
======================  =====  =====================================================  =====================================================  ==========
top, ``binner-base``    1.5%   1.04% (7.25 mV at ``partition_clock_4_buffer`` in C1)  1.15% (8.08 mV at ``partition_clock_1_buffer`` in C1)  39
top, ``binner-strip``   1.5%   1.49% (10.43 mV at ``clkbuf_1_0_0_clk`` in C1)         0.78% (5.45 mV at ``u_staging.g_wide.u_high``)         40
bin partition           1.0%   0.30%                                                  0.23%                                                  22f
setup partition, base   1.0%   0.35%                                                  0.41%                                                  22g
setup partition, strip  1.0%   0.38%                                                  0.46%                                                  22g, again
======================  =====  =====================================================  =====================================================  ==========

The strip setup partition's figures are from its sign-off run again on its current GDS.

Power
-----

The block draws an estimated 76.1 mW at TT (``binner-base``, run 39) or 76.5 mW (``binner-strip``,
run 40) with the activity of the testbench's sustained workload (``test=workload``, 2,864 ns of
simulation without cell delays at ``clk`` 0.943 ns and ``ring_clk`` 5 ns, in func mode), by the
whole sign-off of each. It is an estimate, because the SRAM views are typical-only scaled abstracts
and glitch power is left out. Each partition counts with the figure of its own sign-off at the same
workload.

Power at the workload, in mW:

========================================  =======================  ========================
Part                                      ``binner-base``, run 39  ``binner-strip``, run 40
========================================  =======================  ========================
top's clock tree                                             1.78                      1.99
top's registers                                              2.26                      2.26
top's logic                                                  3.03                      3.13
four bin partitions (4 x 14.03, run 22f)                    56.10                     56.10
setup partition (run 22g)                                   10.74                     10.92
staging memories                                             2.15                      2.15
total                                                       76.05                     76.55
========================================  =======================  ========================

The workload's energy is 217.8 nJ (``binner-base``) and 219.3 nJ (``binner-strip``).

Differences between the revisions
---------------------------------

==================  ==============================  ======================================================================
Item                ``binner-base``, run 39         ``binner-strip``, run 40
==================  ==============================  ======================================================================
die                 338.634 x 172.53 um             331.83 x 172.53 um
east edge           x = 338.634 um                  x = 331.83 um, the same pins in the same order and at the same heights
setup partition     33.642 um wide                  30.618 um wide, its own layout and timing view
bin partitions      at x = 44.928 and 196.56 um     the same layout, 4.752 um and 6.912 um further west
channels C1 and C2  9.99 and 9.666 um               8.262 and 7.506 um
added M7 straps     VSS in C1, VSS and VDD in C2    two VDD in C1, VSS in C2
``clk`` at SS       430 ps mean insertion delay     525 ps mean insertion delay
sign-off            ``SIGNOFF PASS``, 29 checks     ``SIGNOFF PASS``, 29 checks
==================  ==============================  ======================================================================

The west, south and north pins, the clock and reset pins, the scan pins and the M9 straps are
identical in the two revisions, so a chip floorplan can take either block in the same place with
only its east neighbour moved. Their clock insertion delays differ, though: the strip's tree came out
of the tree builder 58 ps deeper than run 38's, and its mean at SS is 525 ps against 430 ps for the
base, so the chip's tree must be balanced to the revision that it takes.

Both revisions are built from one RTL, so the strip's record merge and header logic are the same
RTL as the base's. That RTL changed for both at once: the merge now selects its word a stage after
its compare, and the header reads the next batch's first window beside the held or stepped one
(binner microarchitecture, section Top). Their logic differs between the revisions only in its
placement, wiring and clock tree.

The integrator must keep:

- every pin where the layout puts it, since the budgets and the tree were built for those places;
- every M9 strap connected to the chip's grid, since the drop is measured from all of them;
- ``clk`` and ``ring_clk`` entering only at their pins, with nothing inserted in the block's trees;
- the partitions' timing views and layouts of the same run, since the top's timing and its sign-off
  hold for those alone (runs 22f and 22g), and the partitions are not delivered apart;
- ``scan_en`` at 0 outside shift, since the functional timing assumes it.

Sign-off state
--------------

Both revisions are signed off. One ``make signoff`` from a clean checkout of commit ``b3fcac5``
rebuilt every level, with the tops as runs 39 and 40, gave ``SIGNOFF PASS`` for each of the five
configurations and passed the project's scripts. The release bars (``signoff run --release``) have
not been run on runs 39 and 40. The figures below are those of that sign-off.

===================================================  =======================  ========================
Check                                                ``binner-base``, run 39  ``binner-strip``, run 40
===================================================  =======================  ========================
setup, func, SS                                      +14.3 ps                 +15.2 ps
hold, FF                                             +15.9 ps                 +8.3 ps
port skew at SS, ``clk`` (at most 47.15 ps in func)  15.5 ps                  28.2 ps
clock slew at TT (at most 60 ps)                     27.3 ps                  33.7 ps
slew (at most 0.32 ns)                               0.232 ns                 0.291 ns
static drop (at most 1.5%)                           1.04% VDD, 1.15% VSS     1.49% VDD, 0.78% VSS
DRC deck (123 of 612 windows)                        passes                   passes
levels and record                                    pass and not applicable  pass and not applicable
power at TT, workload                                76.1 mW                  76.5 mW
===================================================  =======================  ========================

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
