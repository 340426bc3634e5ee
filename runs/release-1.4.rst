Release 1.4
===========

Release 1.4 of the binner is built from commit ``024b024``. It mends three faults of the top's RTL
in the AXI master and the registers, and lays both tops out again from the mended RTL:
``binner-base`` (run 46) and ``binner-strip`` (run 47). The partitions are those of release 1.3
(runs 22f and 22g). The release's ``make signoff`` ran on one clean checkout of that commit, whose
build began empty.

Faults and mends
----------------

The drain at a core reset ended before the responses that the interface allows. The master let
addresses run ahead of their data up to the limit of 8 outstanding bursts, so a reset could find up
to 8 x 16 beats owed before the fabric's 200 cycles began, while the drain timer ends the drain
after 256 cycles whatever is outstanding. A response that came later was taken after the reset as
that of a new line, and every later report went wrong. The master now presents no new address
while two presented bursts still owe beats, and the interface states what the fabric must do
during a core reset.

A ring write with lines out overwrote or split batches. ``top_registers`` accepted a write of
RING_BASE or RING_SIZE whenever ``enable`` was 0 and set the free lines to RING_SIZE, and the master
started the ring at line 0 in the same cycle, however many lines were still held and whether a
batch was half written. The registers now refuse such a write with VALUE while any line is out or
an address is presented, and the master's stale-address logic is gone.

From power-up, the master handed the fabric an address and beats from its random state, since its
valids were cleared only when it took its reset, and that waited for a random count of outstanding
bursts or the 256-cycle timer. A run register of 16 flops now fills one flop a cycle out of reset,
and taking the reset clears it. The master presents an address or a beat, and drains at a reset,
only while it is full.

Tests
-----

Each mend has a test in the testbench's patch that fails on release 1.3's RTL and passes on the
mended one (verification document, section Drain, ring change and power-up):

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Test
     - On release 1.3's RTL
     - On the mended RTL
   * - ``drain``, after ``reset_core``
     - ``axi_bready fell at edge 260 of the core reset with 109 of 110 responses taken`` (5 bursts,
       67 beats owed)
     - pass: 2 bursts and 19 beats owed, ``axi_bready`` low from edge 237
   * - ``ring_change``, after ``short_batches``
     - writes of RING_BASE and RING_SIZE answered OKAY where VALUE was due, in each of the three
       cases
     - pass, also with a write swept across a batch's first address
   * - ``power_up``, before four runs on seeds 11, 12, 21 and 23
     - stray handshakes before ``rst_n`` rises (one address and 10, 101 and 186 beats, and 232
       beats without one)
     - pass, and 30 of 30 seeds in a longer sweep

The sign-off's bench, coverage and mutant checks of the mended RTL give 12 of 12 runs, 99.5% of
lines and 99.6% of branches, and 29 of 30 and 20 of 20 mutants.

Layouts
-------

Both tops take the flow of release 1.3 from the mended RTL's netlist (17,270 cells). Two attempts
were judged by ``signoff run --only slack,electrical`` before the final ones:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Change
     - Sign-off
   * - 46a
     - the base's flow of release 1.3
     - setup +0.2 ps on ``axi_wready`` into the beat gate (the stage read +11 ps), hold +8.0 ps
   * - 46
     - the routed repair sees ``scan_en``, keeps 20 ps of setup and extracts every net exactly
     - setup +13.2 ps, hold +7.9 ps
   * - 47a, 47b
     - the strip's flow of release 1.3, then exact extraction
     - ``u_bin3/pkt_data[226]`` at 0.327 ns of slew against 0.3199, on a planned repeater's kept net
   * - 47
     - the planned packet repeaters open to the routed repair
     - setup +21.4 ps, hold +12.9 ps
   * - 47s
     - run 47 with the M7 straps two tracks east
     - setup +32.0 ps, hold +8.8 ps

Global route, gcells over the adjusted capacity (design review R11):

.. list-table::
   :header-rows: 1

   * - Run
     - Top
     - C1
     - C2
   * - 46
     - 738
     - 32
     - 1
   * - 47
     - 212
     - 0
     - 0
   * - 47s
     - 1,562
     - 11
     - 0

Sign-off
--------

``make signoff SIGNOFF_RECORD=1`` on the clean checkout (its layouts built from the same commit a
few minutes before, byte for byte those of the development build) gave, in 1 h 53 min of wall time
on 15 cores, with a ``make ci`` of the same commit beside it at low priority for its first 50 minutes:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Part
     - Wall time
     - Verdict
   * - ``bin_partition``
     - 34 min
     - ``SIGNOFF PASS bin_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``setup_partition-base``
     - 25 min
     - ``SIGNOFF PASS setup_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``setup_partition-strip``
     - 26 min
     - ``SIGNOFF PASS setup_partition-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``binner-base``
     - 69 min
     - ``SIGNOFF PASS binner-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
   * - ``binner-strip``
     - 74 min
     - ``SIGNOFF PASS binner-strip: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``

All 15 own checks passed (15 of 15): ``scan-flush``, ``eco-four-state``, ``flat-timing-binner-
base``, ``flat-timing-binner-strip``, ``port-clocks-binner-base``, ``port-clocks-binner-strip``,
``bin_partition-targets``, ``setup_partition-base-targets``, ``setup_partition-strip-targets``,
``binner-base-targets``, ``binner-strip-targets``, ``pin-comparison``, ``pin-record-base``, ``pin-
record-strip``, ``spare-cells-strip`` (runs/make-signoff.txt). The tops' figures: setup +13.2 ps and
+21.4 ps, hold +7.9 ps and +12.9 ps, static drop 1.01% VDD, 0.87% VSS and 1.09% VDD, 1.07% VSS, port
skew 20.8 ps and 14.0 ps, power at TT on the workload 76.3 mW and 76.3 mW (base and strip). The
release bars were not run on these layouts.

Not done
--------

The one-row throughput stays a listed miss (``make throughput-rows``: 933.5 triangles per 1,000
cycles, 57 record words a batch at most for 1,000). R11 is not closed in either top. The base has
no stability run. The steppings' clock means differ by 46 ps at SS. The strip's middle channel fill
and record queue feeds were not judged again.
