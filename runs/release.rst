Releases
========

Release 1.1
-----------

Release 1.1 is commit f3d8fa5, with each SRAM's clock gated
(sram_clock_gating.rst). It rests on run signoff-clean-6, one whole ``make
signoff`` from a fresh clone of that commit with ``build/`` empty
(clean_signoff.rst), which gave SIGNOFF PASS at all four configurations
with the power goals met. On that run's layouts we then ran ``signoff run
--release`` on each configuration, one after the other, each in its own
folder under ``build/release``, on eight cores, and ``make handoff`` on
three other cores beside the first. The clone lay inside the project's
working folder, so every run compared the locked limits.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - UTC
     - Minutes
   * - ``tmux_part``
     - ``SIGNOFF PASS tmux_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - 19:42 to 20:22
     - 39
   * - ``tmux_top``
     - ``SIGNOFF PASS tmux_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
     - 20:22 to 21:14
     - 52
   * - ``tmux_part_eco``
     - ``SIGNOFF PASS tmux_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
     - 21:14 to 21:52
     - 38
   * - ``tmux_top_eco``
     - ``SIGNOFF PASS tmux_top_eco: 31 passed; not applicable: antenna, rebuilt, faults``
     - 21:52 to 22:45
     - 53

``make handoff`` ran from 19:53 to 20:09 and ended with::

    handoff: 28 files for the base and 27 for the ECO revision in build/handoff, listed in manifest.txt

Its boundary checks passed at SS, TT and FF for both revisions, and every
SDC file read alone timed every register (doc/integration.rst gives the
figures). ``signoff/pending`` is empty, so no open item stands in any
release run. Both ECO configurations' ``frozen`` checks passed, and the
tops' ``levels`` checks passed on the partitions' runs of signoff-clean-6.
``record`` compared each run's figures with ``runs/signoff.csv``
and passed. A top DRC draw ran on four other cores from 20:46 to 21:53
(drc_draws.rst). The runs took 38 to 53 minutes each, against 31 to 39 for
release 1.0.

Release 1.0
-----------

Release 1.0 is commit 02c1983. It rests on run signoff-clean-2, one whole
``make signoff`` from a fresh clone of that commit with ``build/`` empty
(clean_signoff.rst), which gave SIGNOFF PASS at all four configurations.
On that run's layouts we then ran ``signoff run --release`` on each
configuration, one after the other, each in its own folder under
``build/release``, on eight cores. A release run applies the release bars,
under which an open item fails. The clone lay inside the project's working
folder, so every run compared the locked limits.

Release runs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - UTC
     - Minutes
   * - ``tmux_part``
     - ``SIGNOFF PASS tmux_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - 06:23 to 06:56
     - 33
   * - ``tmux_top``
     - ``SIGNOFF PASS tmux_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
     - 06:56 to 07:36
     - 39
   * - ``tmux_part_eco``
     - ``SIGNOFF PASS tmux_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
     - 07:36 to 08:07
     - 31
   * - ``tmux_top_eco``, first attempt
     - ``ERROR`` in power, ir, sdc, exceptions, clocks and constrained (``no space left on device``), drc stopped; exit 1, no verdict
     - 08:07 to 08:15
     - 8
   * - ``tmux_top_eco``
     - ``SIGNOFF PASS tmux_top_eco: 31 passed; not applicable: antenna, rebuilt, faults``
     - 08:33 to 09:08
     - 35

The first attempt on ``tmux_top_eco`` stopped when the disk filled: the new
user's trial clone (21 GB) and a CI clone stood beside the clean run's build.
The command reported every check that could not write its files as an
error, not as a pass, its DRC check stopped with a traceback, and the run
ended with exit status 1 and no verdict. We removed both clones, which nothing else read, and
ran the configuration again from the start in an emptied folder.

``record`` compared each run's figures with ``runs/signoff.csv`` and
passed. Both ECO configurations' ``frozen`` checks passed (the ECO top's
against the base's routed netlist). The tops' ``levels`` check passed on the partitions' runs of
signoff-clean-2. ``signoff/pending`` is empty, so no ``tool:`` row stands
open in any release run.

First release runs
~~~~~~~~~~~~~~~~~~

Before the clean run we ran the release bars on the base revision at commit
9389a8b, in the project's own folder, on the layouts of the working build
(the same DEF as signoff-clean-1). Both passed: ``tmux_part`` with 29
checks in 29 minutes and ``tmux_top`` with 30 checks in 35 minutes.

A new user's trial
~~~~~~~~~~~~~~~~~~

We tried the release as a new user would, in a fresh clone of 02c1983
outside the working folder with ``build/`` empty and an empty ``HOME``,
running the README's commands in order with the default settings, on the
seven cores that the clean run left free. The clean run itself, in a second
fresh clone of the same commit, stood for the ``make signoff`` step.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Minutes
   * - ``make ci``
     - exit 0; ``lock`` not applicable outside the working folder, as the command states
     - 19
   * - ``make bench``
     - exit 0; 11 runs, BENCH PASS each, ``FIGURE drain_cycles`` 564, 525 and 576 as in the README's table
     - 3
   * - ``make part-gds top-gds``
     - exit 0; only the GDS streams were left after ``make ci``
     - 1
   * - ``make handoff``
     - exit 0; ``handoff: 28 files for the base and 27 for the ECO revision``, boundary and SDC read-back checks as in the integration notes
     - 11
   * - ``make signoff``
     - run signoff-clean-2, exit 0
     - 168
   * - ``make cycle-match``
     - exit 0; ``CYCLE MATCH PASS``, 11 runs, 0 misses
     - 5
   * - ``make drc-draws``
     - exit 2 after twelve clean draws (below)
     - 128

Every command printed what the README says it does, with one exception.
``make drc-draws`` counts the whole sign-off runs' own draws as seed 0, and
the trial's clone held none, since ``make signoff`` had run in the other
clone. The twelve draws ran clean, and then the coverage script's
planted-fault step failed on the missing report with a Python traceback and
no plain message. With the clean run's two sign-off folders linked into the
trial's build, ``make drc-coverage`` gave the figures of drc_draws.rst::

    top windows checked over all top draws: 898 of 2178
    partition area checked 96.9% (minimum 95%), windows checked whole 277 of 320 (86.6%)

Commit 284ed98, after the release, makes both targets stop first with
``run make signoff first`` where the sign-off runs are missing, and the
README now says that ``make drc-draws`` follows ``make signoff``. No
signed-off result depends on that change.

Not run
~~~~~~~

- A ``make signoff`` inside the trial's own clone. The clean run in its own
  fresh clone of the same commit stood for it.
- A release run on the commits after 02c1983, which change run records,
  documents and the DRC draws' guard only. CI passed on the guard's commit
  284ed98 (``.ci/run`` in a fresh clone, 1,185 s, exit 0).
