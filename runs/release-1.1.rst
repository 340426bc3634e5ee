Release 1.1
===========

Release 1.1 of the binner is built from commit ``2058c21``, in both revisions: ``binner-base`` for
the first stepping and ``binner-strip``, whose east edge stands 6.804 um further west. It supersedes
release 1.0 (commit ``5520b5f``). Both the release's ``make signoff`` and its release runs ran on one
clean checkout of that commit, whose build began empty. The commits after it change only records and
documents.

``make signoff SIGNOFF_RECORD=1`` rebuilt every level of both revisions to GDS, byte for byte the
same as runs 41 and 42 and the partitions' runs 22f and 22g, and gave ``SIGNOFF PASS`` for all five
configurations, with every own check passing, in 1 h 4 min of wall time on 15 cores
(runs/make-signoff.txt). Its header reads a clean checkout, and names runs/signoff.csv as the one
file that the run itself changed. Its figures are those of runs/signoff.csv from commit ``a2aa18b`` on.

The sign-off's release bars then ran on each configuration (``signoff run --release``), one at a
time on all 15 cores, in 49 min of wall time:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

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
     - 4 min
     - ``SIGNOFF PASS setup_partition-strip: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``binner-base``
     - 17 min
     - ``SIGNOFF PASS binner-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - ``binner-strip``
     - 18 min
     - ``SIGNOFF PASS binner-strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults``

With ``--release`` the record check compares each run's figures with runs/signoff.csv, which the
release's ``make signoff`` wrote, and every one is within its bar. A first attempt at the release
bars stopped when the machine's disk filled: ``bin_partition`` failed power, IR drop and record on
``No space left on device`` and the other four did not start. Space was freed, and the five runs
above were made again from the start on the same checkout and build. ``make handoff`` on the same
checkout then built the hand-off views of both revisions from these layouts in 37 s, and their check
passed (14 of 14 files each, no finding).

Open at the release: the strip top's C1 has 20 gcells over the global route's adjusted capacity, all
with free tracks (design review R11), and its stability run shows that a change touching no timing
can leave 55 in C2 as well; the strip's sign-off hold is +3.2 ps, and its stability run misses by
3.6 ps where C1 has no room left for hold cells; the strip's mean clock arrival at SS is 28 ps over
the base's. SRAM timing and power rest on the project's scaled views of the PDK's typical-only
abstract and are estimates.
