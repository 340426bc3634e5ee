Release 1.0
===========

Release 1.0 of the binner is built from commit ``5520b5f``, in both revisions: ``binner-base`` for
the first stepping and ``binner-strip``, whose east edge stands 6.804 um further west. Both the
release's ``make signoff`` and its release runs ran on one clean checkout of that commit, whose
build began empty. The commits after it up to ``ce9dc3b`` change only records and documents.

``make signoff SIGNOFF_RECORD=1`` rebuilt every level of both revisions to GDS, byte for byte the
same as runs 37 and 38 and the partitions' runs 22f and 22g, and gave ``SIGNOFF PASS`` for all five
configurations, with every own check passing, in 1 h 2 min of wall time on 15 cores
(runs/release-1.0-signoff.txt). Its figures were those of runs/signoff.csv at that commit.

The sign-off's release bars then ran on each configuration (``signoff run --release``), the three
partitions side by side and then the two tops, in 50 min of wall time:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Configuration
     - Wall time
     - Verdict
   * - ``bin_partition``
     - 16 min
     - ``SIGNOFF PASS bin_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``setup_partition-base``
     - 11 min
     - ``SIGNOFF PASS setup_partition-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``setup_partition-strip``
     - 11 min
     - ``SIGNOFF PASS setup_partition-strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``binner-base``
     - 34 min
     - ``SIGNOFF PASS binner-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - ``binner-strip``
     - 33 min
     - ``SIGNOFF PASS binner-strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults``

With ``--release`` the record check compares each run's figures with runs/signoff.csv, which the
release's ``make signoff`` wrote, and every one is within its bar. ``make handoff`` on the same
checkout then built the hand-off views of both revisions from these layouts in 42 s, and their
check passed (14 of 14 files each, no finding).

Open at the release: the strip top's global route overflows its channels C1 and C2 against the
adjusted capacity (426 and 6 gcells, all with free tracks; design review R11, signoff/pending),
though it routes with no violation. SRAM timing and power rest on the project's scaled views of the
PDK's typical-only abstract and are estimates.
