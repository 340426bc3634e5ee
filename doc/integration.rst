Integration notes
=================

The binner is delivered as one hard block per revision (``binner-base`` and ``binner-strip``),
built from the same RTL. The block's ports, formats and register map are in the binner interface
document, and the floorplan and budgets in the binner specification.

Placement in the chip
---------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Neighbour
   * - west
     - ``tri_*``
     - geometry front end
   * - south
     - ``axi_*``, x = 104 to 151 um
     - memory fabric
   * - east
     - ``cp_*``, then ``ring_in_*`` and ``ring_out_*`` at the south end
     - command processor, register ring
   * - north
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_*``, in the west half
     - clock, reset and test distribution

The block uses M1 to M7 for signals and M8 and M9 for its supply mesh. The chip's grid connects
to the block's M9 straps, every one of which (15 of VDD, 16 of VSS) is a supply pin, and the
block's static drop of at most 1.5% is measured from them. Between the revisions only the east edge moves (6.804 um west), so the
west, south and north pins are identical and the east pins keep their order.

Clocks and resets
-----------------

``clk`` is the 1.06 GHz core clock and ``ring_clk`` the 200 MHz register ring clock. They are
asynchronous, and the block holds every crossing between them. Port budgets count from the mean
clock arrival inside the block, so the chip's clock tree should deliver ``clk`` to the block's pin
with the latency that the block's timing view gives.

Both resets may be asserted at any time and alone, and are synchronized inside. ``rst_n`` must be
held low for at least 300 ``clk`` cycles and ``ring_rst_n`` for at least 8 ``ring_clk`` cycles,
with both clocks running. The memory fabric must answer every write within 200 ``clk`` cycles of
its last beat, or the AXI master stops waiting for it when its drain window ends.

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

Each of the 23 chains has its own pin pair (binner interface, Scan). ``scan_en`` is held at 0 in
functional operation. Shift runs at 100 MHz on both clocks. Chains built from ASAP7's scan flops
invert, so each chain's polarity is part of the test view.

Hand-off views
--------------

``make handoff VARIANT=base`` (or ``strip``) writes the GDS, the abstract LEF, Liberty timing
views for SS, TT and FF, the final netlist, the SPEF and the SDC of both modes into
``build/handoff/binner-VARIANT/``. Figures that rest on the SRAM views are estimates, because the
PDK has no such memories and their views are the project's own.
