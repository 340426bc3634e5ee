Release 1.3
===========

Release 1.3 of the binner is built from commit ``1d50cc8``. It lays the strip's stepping out a
second time from the patched RTL of release 1.2, as ``binner-strip`` (run 45,
runs/release-1.3-strip.rst), and keeps the base's stepping as release 1.2 built it,
``binner-base-eco`` (run 43). The partitions are those of release 1.1 (runs 22f and 22g). Both the
release's ``make signoff`` and its release runs ran on one clean checkout of that commit, whose
build began empty.

``make signoff SIGNOFF_RECORD=1`` rebuilt every level of both revisions to GDS, the strip's top from
the patched RTL's netlist, and then the base's ECO top. It gave ``SIGNOFF PASS`` for all six
configurations, with all 22 own checks passing, in 1 h 18 min of wall time on 15 cores
(runs/make-signoff.txt, runs/signoff-full.txt). Its header reads a clean checkout, and names
runs/signoff.csv as the one file that the run itself changed: the rows of ``binner-strip`` now hold
run 45's figures, and every other row came out as before. The rows of ``binner_eco-strip`` stay as
release 1.2 recorded them.

The base's layouts were held to release 1.2's by their SHA-256 sums. ``final.def``, ``final.gds``,
``10_final.odb``, ``final.v`` and ``final.spef`` of ``bin_partition``, ``setup_partition-base``,
``binner-base`` and ``binner-base-eco``, 20 files, are byte for byte those of release 1.2's clean
build of commit ``dcec294``, and so are the five of ``setup_partition-strip``. The strip top's five
files are byte for byte those of run 45, which the development sign-offs judged.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Part
     - Wall time
     - Verdict
   * - ``bin_partition``
     - 14 min
     - ``SIGNOFF PASS bin_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``setup_partition-base``
     - 10 min
     - ``SIGNOFF PASS setup_partition-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``setup_partition-strip``
     - 10 min
     - ``SIGNOFF PASS setup_partition-strip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
   * - ``binner-base``
     - 29 min
     - ``SIGNOFF PASS binner-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
   * - ``binner-strip``
     - 28 min
     - ``SIGNOFF PASS binner-strip: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``
   * - ``binner_eco-base``
     - 18 min
     - ``SIGNOFF PASS binner_eco-base: 30 passed; not applicable: antenna, rebuilt, faults, record``

The sign-off's release bars then ran on each configuration that the release ships (``signoff run
--release``), one at a time on all 15 cores, in 48 min of wall time:

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Configuration
     - Wall time
     - Verdict
   * - ``bin_partition``
     - 6 min
     - ``SIGNOFF PASS bin_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``setup_partition-base``
     - 4 min
     - ``SIGNOFF PASS setup_partition-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``setup_partition-strip``
     - 3 min
     - ``SIGNOFF PASS setup_partition-strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``binner_eco-base``
     - 18 min
     - ``SIGNOFF PASS binner_eco-base: 31 passed; not applicable: antenna, rebuilt, faults``
   * - ``binner-strip`` (``-D rtl=binner_eco``)
     - 17 min
     - ``SIGNOFF PASS binner-strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults``

With ``--release`` the record check compares each run's figures with runs/signoff.csv, which the
release's ``make signoff`` wrote, and every one is within its bar. The frozen base top of release
1.1 is not shipped and had no release run of its own here, but passed the whole sign-off of the same
``make signoff``.

``make handoff-eco handoff-binner-strip`` on the same checkout then built the hand-off views of
``binner-base-eco`` and ``binner-strip`` in 37 s, and their check passed (14 of 14 files each, no
finding).

Open at the release: design review R11 for the strip (2 gcells of C1 over the global route's
adjusted capacity in run 45 and in its stability run, signoff/pending), the stability run's middle
channel at 86.4% full after repair, one record queue of run 45 clocked 64 ps after the register
mean, and the items of the README that release 1.2 left. SRAM timing and power rest on the
project's scaled views of the PDK's typical-only abstract and are estimates.
