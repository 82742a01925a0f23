Release runs
============

Release 1.0 is to be made from a clean ``make signoff`` at the release
commit, followed by ``signoff run --release`` on each of the four
configurations, each in its own folder. A release run applies the release
bars, under which nothing may be open.

First release runs
------------------

We ran the release bars on the base revision at commit 9389a8b, in the
project's own folder, on the layouts of the working build. Their DEF equals
that of signoff-clean-1 byte for byte, and the bench is that of commit
50c2fd9, the latest. The locked limits were compared (``lock`` passes).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Minutes
   * - ``tmux_part``
     - ``SIGNOFF PASS tmux_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - 29
   * - ``tmux_top``
     - ``SIGNOFF PASS tmux_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
     - 35
   * - ``tmux_part_eco``
     - not run
     -
   * - ``tmux_top_eco``
     - not run
     -

``record`` compared 15 figures of the partition and 17 of the top with
``runs/signoff.csv`` and passed, so the recorded figures still hold on the
latest bench. The top's ``levels`` check passed on the partition's run.

Not run
-------

- The release runs of the ECO revision.
- A clean ``make signoff`` at the release commit. The clean run of record,
  signoff-clean-1, was made at commit 38561b2, before the last bench
  changes.
- The new user's trial of the README's commands in a fresh clone, beyond
  ``make handoff`` (run from a fresh clone of 9b046ca, 12 minutes, 28 files
  for the base and 27 for the ECO revision) and ``make signoff`` (the clean
  run).

Release 1.0 has therefore not been made.
