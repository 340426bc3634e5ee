Release 1.2
===========

Release 1.2 of the binner is built from commit ``dcec294``. It adds front-face culling
(``CONTROL.cull_front``) to both revisions as an ECO on the routed tops of release 1.1, whose
layouts it rebuilds unchanged: ``binner-base-eco`` (run 43) for the first stepping and
``binner-strip-eco`` (run 44) for the next one. The partitions are those of release 1.1 (runs 22f
and 22g). Both the release's ``make signoff`` and its release runs ran on one clean checkout of that
commit, whose build began empty. Releases 1.0 and 1.1 stand as they were.

``make signoff SIGNOFF_RECORD=1`` rebuilt every level of both revisions to GDS and then both ECO
tops, and gave ``SIGNOFF PASS`` for all seven configurations, with all 22 own checks passing, in
1 h 39 min of wall time on 15 cores (runs/make-signoff.txt, runs/signoff-full.txt). Its header reads
a clean checkout, and names runs/signoff.csv as the one file that the run itself changed: it added
the rows of ``binner_eco-base`` and ``binner_eco-strip``, and every other row came out as before.

The frozen layouts were held to release 1.1's by their SHA-256 sums. ``final.def``, ``final.gds``,
``10_final.odb``, ``final.v`` and ``final.spef`` of all five configurations' layouts, 25 files, are
byte for byte those of release 1.1's clean build of commit ``2058c21``. The ECO tops' ``final.def``,
``final.v`` and ``10_final.odb`` are byte for byte those of runs 43 and 44, which the development
sign-offs judged.

The sign-off's release bars then ran on each configuration that the release ships (``signoff run
--release``), one at a time on all 15 cores, in 51 min of wall time:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Configuration
     - Wall time
     - Verdict
   * - ``bin_partition``
     - 7 min
     - ``SIGNOFF PASS bin_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``setup_partition-base``
     - 4 min
     - ``SIGNOFF PASS setup_partition-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``setup_partition-strip``
     - 4 min
     - ``SIGNOFF PASS setup_partition-strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``binner_eco-base``
     - 18 min
     - ``SIGNOFF PASS binner_eco-base: 31 passed; not applicable: antenna, rebuilt, faults``
   * - ``binner_eco-strip``
     - 18 min
     - ``SIGNOFF PASS binner_eco-strip: 31 passed; not applicable: antenna, rebuilt, faults``

With ``--release`` the record check compares each run's figures with runs/signoff.csv, which the
release's ``make signoff`` wrote, and every one is within its bar. The frozen tops of release 1.1
are not shipped by release 1.2 and had no release run of their own here, but passed the whole
sign-off of the same ``make signoff``.

``make handoff-eco`` on the same checkout then built the hand-off views of both ECO tops from these
layouts in 39 s, and their check passed (14 of 14 files each, no finding).

Open at the release: the items of release 1.1 (the strip top's C1 over the global route's adjusted
capacity, design review R11; the strip's sign-off hold of +3.2 ps and its stability run's miss; the
strip's mean clock arrival 28 ps over the base's; the setup packet's repair buffers), and those of
the ECO listed in the README. SRAM timing and power rest on the project's scaled views of the PDK's
typical-only abstract and are estimates.
