Release 1.5
===========

Release 1.5 of the binner is built from commit ``62ed889``. It mends the AXI master's power-up in
the top's RTL once more and lays both tops out again from it: ``binner-base`` (run 48) and
``binner-strip`` (run 49). The partitions are those of release 1.3 (runs 22f and 22g). The release's
``make signoff`` ran on one clean checkout of that commit, whose build began empty.

Fault and mend
--------------

Release 1.4 let the master present an address or a beat, and drain at a core reset, only while a
run register of 16 flops was full, and the register filled with ones, one flop a cycle, out of reset. A
power-up state with the register full, or with its low bits full while the reset stages behind
``rst_n`` showed no reset, passed for live and handed the fabric beats of no burst during the
reset, in about one power-up in 20,000. The register now has 64 flops that must hold a fixed pattern
of 32 ones and 32 zeros, shifted in one bit a cycle from a 6-bit fill count. A random state reaches
it before the reset with a chance of about 2^-57, and one of all ones or all zeros never does.
Synthesis gives 17,453 cells (17,270 in release 1.4).

``make power-up-forced`` runs the testbench's ``power_up`` from both states, written into the RTL's
registers at time 0, with seeds 11, 12 and 21:

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - State
     - Release 1.4's RTL
     - Release 1.5's RTL
   * - register full
     - 1, 235 and 105 beats before ``rst_n`` rose, and one address with seed 21
     - pass, no handshake
   * - low bits full, reset stages idle
     - 176, 235 and 105 beats before ``rst_n`` rose, and one address with seed 21
     - pass, no handshake

The listed throughput miss now runs at its floor, 64 record words in every batch of 64 (boxes of 16
columns at columns 0 and 16 in turn): 899.0 triangles per 1,000 cycles, where the earlier one-row
draw gave 933.5. Six arrangements with 64 record words a batch gave 899.0 each (verification
document, section Drain, ring change and power-up).

Layouts
-------

Both tops took the flow of release 1.4 from the new netlist. The base's routed repair ended short
of its hold margin, and sign-off read -5.9 ps in shift mode at FF (run 48a):

::

   fail hold/shift/FF: -0.005939 ns (at least 0), u_merge.g_queue[3].u_queue.g_entry[4].stored[54]$_DFF_P_/QN
        to u_merge.g_queue[3].u_queue.g_entry[5].stored[63]$_DFF_P_/SI; 5 of 22540 endpoints miss

The capture flop's gated branch stood 67 ps after the launch flop's, in the channel between the bin
partitions, whose rows the repair's own hold cells had filled. Delay cells at the pins found no room:
placed alone they went up to 62 um away and broke the slew limit at sign-off (run 48b, 0.396 ns at a
scan pin against 0.32), and with the cells within 3 um free to make room, 2,134 cells moved and one
delay cell went 195 um away (probe 48c). The hold patch stage now changes the threshold flavor of
clock cells instead, whose layouts differ only in the implant, so no wire changes: 49 swaps in the
base, none in the strip.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Run
     - Change
     - Sign-off, slack and electrical only
   * - 48a
     - the base's flow of release 1.4
     - setup +39.7 ps, hold -5.9 ps
   * - 48b
     - 63 delay cells at the pins under 10 ps
     - setup +38.1 ps, hold +6.7 ps, slew 0.396 ns against 0.32 at 25 pins
   * - 48
     - 49 clock cells change flavor
     - setup +34.6 ps, hold +6.9 ps
   * - 49
     - the strip's flow of release 1.4, no endpoint under 10 ps
     - setup +24.0 ps, hold +8.4 ps

Global route, gcells over the adjusted capacity (design review R11):

.. list-table::
   :header-rows: 1

   * - Run
     - Top
     - C1
     - C2
   * - 48
     - 497
     - 39
     - 1
   * - 49
     - 2,217
     - 57
     - 0

Sign-off
--------

``make signoff SIGNOFF_RECORD=1`` on the clean checkout (its layouts built from the same commit a
few minutes before, byte for byte those of the development build) gave, in 2 h 8 min of wall time
on 15 cores, with a ``make ci`` of a later commit (``f6688d8``, the same sources and flow) beside it
at low priority for its first hour:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Part
     - Wall time
     - Verdict
   * - ``bin_partition``
     - 35 min
     - ``SIGNOFF PASS bin_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``setup_partition-base``
     - 25 min
     - ``SIGNOFF PASS setup_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``setup_partition-strip``
     - 23 min
     - ``SIGNOFF PASS setup_partition-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``binner-base``
     - 85 min
     - ``SIGNOFF PASS binner-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
   * - ``binner-strip``
     - 82 min
     - ``SIGNOFF PASS binner-strip: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``

All 15 own checks passed (15 of 15): ``scan-flush``, ``eco-four-state``, ``flat-timing-binner-
base``, ``flat-timing-binner-strip``, ``port-clocks-binner-base``, ``port-clocks-binner-strip``,
``bin_partition-targets``, ``setup_partition-base-targets``, ``setup_partition-strip-targets``,
``binner-base-targets``, ``binner-strip-targets``, ``pin-comparison``, ``pin-record-base``, ``pin-
record-strip``, ``spare-cells-strip`` (runs/make-signoff.txt). The tops' figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``binner-base``, run 48
     - ``binner-strip``, run 49
   * - setup, func, SS
     - +34.6 ps
     - +24.0 ps
   * - hold, FF
     - +6.9 ps
     - +8.4 ps
   * - static drop
     - 0.98% VDD, 0.97% VSS
     - 1.04% VDD, 1.21% VSS
   * - port skew at SS, ``clk``, func
     - 16.0 ps
     - 19.9 ps
   * - clock slew at TT
     - 43.7 ps
     - 36.0 ps
   * - power at TT, workload
     - 76.4 mW
     - 76.5 mW
   * - flat timing, setup and hold
     - +10.5 ps, +9.7 ps
     - +16.4 ps, +8.9 ps
   * - coverage, lines and branches
     - 99.5%, 99.6%
     - 99.5%, 99.6%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

``make handoff`` on the same checkout then built the hand-off views of both tops in 1 min 28 s, and
their check passed (14 of 14 files each, no finding).

The sign-off's release bars then ran on each configuration that the release ships (``signoff run
--release``), one at a time on all 15 cores of the same checkout, the tops first, in 1 h 43 min of wall
time:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Configuration
     - Wall time
     - Verdict
   * - ``bin_partition``
     - 11 min
     - ``SIGNOFF PASS bin_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``setup_partition-base``
     - 7 min
     - ``SIGNOFF PASS setup_partition-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``setup_partition-strip``
     - 5 min
     - ``SIGNOFF PASS setup_partition-strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``binner-base``
     - 43 min
     - ``SIGNOFF PASS binner-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - ``binner-strip``
     - 38 min
     - ``SIGNOFF PASS binner-strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults``

With ``--release`` the record check compares each run's figures with runs/signoff.csv, which the
release's ``make signoff`` wrote, and every one is within its bar.

Not done
--------

The one-row throughput stays a listed miss at its floor of 899.0, and batches that end before 64
triangles fall further. R11 is not closed in either top. Neither top has a stability run. The strip's
middle channel fill and record queue feeds were not judged again. Power-up states a few shifts short
of the run pattern, which the interface leaves to chance, are not run.
