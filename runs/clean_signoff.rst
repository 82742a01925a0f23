Clean sign-off of both revisions
================================

APB reset repair
----------------

signoff-clean-10 is one ``make signoff`` from a fresh clone of commit
``137aed4`` inside the project's working folder, with ``build/`` empty,
eight layout threads and eight sign-off cores held to eight cores, and
``SIGNOFF_RECORD=--record``. It started at 20:05 UTC. An earlier start at
``37e1e3e`` (19:29 UTC) was stopped in the partition's sign-off, when a
review of the repair found the answer-owed hang of design review row B2,
which ``e591530`` mends.

::

    SIGNOFF PASS tmux_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tmux_top (not signed off): 28 passed; failed: structure; not applicable: frozen, antenna, rebuilt, faults, record
            fail listed: 1 [[allow]] names that match no finding: unread_input apb_penable

The slave now reads ``apb_penable`` to tell a held write, so the entry that
allowed it as an unread input matched nothing. Commit ``309a09a`` takes it
off the list in both top configurations and changes nothing else. The clone
was brought to that commit while its run went on (the pulled commits touch
the two configurations and run records only), and ``tmux_top`` was signed
off again on the same layouts, with its own ``--out`` and ``--record``, on
seven further cores beside the run's own checks:

::

    SIGNOFF PASS tmux_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The ECO revision's partition then signed off on the new base (setup
+33.1 ps at SS, hold +6.0 ps at FF, ``frozen`` passing):

::

    SIGNOFF PASS tmux_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``tmux_top_eco`` started at 00:47 UTC and was stopped before it finished,
so the run's layouts were kept and the ECO top was signed off in a run of
its own. The clone was brought to commit ``4a75b81`` (records only since
``309a09a``), ``make eco-top-signoff SIGNOFF_RECORD=--record`` found every
stage of both revisions up to date and ran the sign-off command alone, on
eight cores, from 01:24 to 02:42 UTC, with DRC its longest check (78
minutes):

::

    SIGNOFF PASS tmux_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``make eco-checks`` followed and passed: the changed partition's clock tree
(insertion 245.1 ps and skew 38.8 ps at SS), SLVT share (9.4%, and 4.6% at
the top) and utilization (62.7%), flat timing of both levels with the
changed partition (setup +38.5 ps at SS, hold +3.0 ps at FF, in both
modes), scan shift through all 30 chains and the four-state check on the
revision's netlists.

``make handoff`` ran beside it on four other cores, from 01:31 to 01:51 UTC, and
wrote 28 files for the base and 27 for the ECO revision. Its boundary checks
passed at SS, TT and FF for both revisions (largest difference between a
top view and flat timing 0.9 ps), and each resolved SDC read alone timed
every register with no unconstrained endpoint.

Every configuration thus has SIGNOFF PASS on these layouts, but from three
runs rather than one: ``tmux_top`` passed only after a configuration-only
commit, and ``tmux_top_eco`` in a separate run on the stopped run's build.
``runs/signoff.csv`` takes the partition's and the ECO partition's figures
from the run, the top's from its second run and the ECO top's from its own
run (all with ``--record``).

Figures
~~~~~~~

The partition's layout and every sign-off figure of it equal
signoff-clean-9's: the partition RTL and flow did not change. The top is new.

.. list-table::
   :header-rows: 1

   * - Figure
     - tmux_part
     - tmux_top
   * - setup at SS
     - +33.9 ps
     - +88.1 ps
   * - hold at FF
     - +6.0 ps
     - +3.3 ps
   * - placed instances
     - 55,941
     - 16,660
   * - cell area
     - 9,114.1 um\ :sup:`2`
     - 1,830.1 um\ :sup:`2`
   * - wire length
     - 508,205 um
     - 247,305 um
   * - power on the workload
     - 60.9 mW
     - 373.1 mW
   * - IR drop
     - 0.62%
     - 0.85%
   * - mutants (all, control)
     - 29/30, 16/20
     - 26/30, 18/20

The top's worst hold at FF (+3.3 ps, +10.3 ps in signoff-clean-9) is the
scan input of chain 29 into its first flop, now the APB reset
synchronizer's first stage, in ``func``. Flat timing of both levels gave
setup +38.5 ps at SS and hold +3.3 ps at FF in both modes, die insertion
528.4 ps at SS and 370.9 ps at FF, and die skew 42.8 and 41.3 ps.

The ECO top's sign-off gave the same top figures: setup +88.1 ps at SS,
hold +3.3 ps at FF, 373.1 mW, IR drop 0.85%, mutants 26/30 and 18/20, and
no DRC violation.

The own checks of the base passed: the partition's clock tree (insertion
245.1 ps, skew 38.8 ps at SS), SLVT share (9.4% and 4.6%), utilization,
flat timing, equivalence of both levels, scan shift through all 30 chains,
the four-state check on RTL and netlists, the APB reset check (78 cases),
the cap reserve (205.1 ps) and the cycle match with its listed windows. The
ECO build gave 0 cells added or moved and 48 rewired, equivalence to the
patched RTL, setup +29.4 ps at SS and hold +5.6 ps at FF in the flow's
check, and 107.4 ps of the reserve left after the cap. Every planted-fault
test failed as it must.

Release 1.2
-----------

Each attempt is one ``make signoff`` from a fresh clone inside the
project's working folder, with ``build/`` empty, eight layout threads and
eight sign-off cores held to eight cores, and ``SIGNOFF_RECORD=--record``.

- signoff-clean-7 (2b9a737, 05:46 UTC) was stopped in its first minutes.
  The working build's sign-off of the partition, run beside it with
  ``--only`` and its own ``--out``, failed ``electrical``:

  ::

      fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1]

  Repair had made those two port buffers delay cells, which the restitch
  did not take for buffers, so it joined the chain's last flop straight to
  the port and dropped the buffer. Commit 3d66998 keeps them. The changed
  netlist took the partition's cells from 9,139 to 9,211 um\ :sup:`2`, over
  the goal, and the link and lane port buffers became delay cells
  (a48a233) to recover it (area_recovery.rst).
- signoff-clean-8 (a48a233, 06:17 UTC) gave ``SIGNOFF PASS tmux_part: 28
  passed`` with setup +33.9 ps at SS, hold +6.0 ps at FF, 9,114 um\ :sup:`2`
  of cells, 62.7% utilization, 60.9 mW and 0.62% IR drop. ``tmux_top`` then
  failed ``parasitics``:

  ::

      fail SS: 2 of 23851 loaded nets have no or partial parasitics (unrouted or open?): apb_pwdata[11], net12155

  Both nets are those of the port buffer that the top's global-route stage
  puts back when setup repair has removed one. Its name,
  ``port_apb_pwdata[11]12277``, kept the bus brackets, which extraction
  escapes, so the timer found no instance of that name (``STA-1648``). In
  release 1.1 only the two reset inputs took such a buffer. We stopped the
  run. Commit c0b2981 names the buffer without brackets, and the working
  build's ``parasitics``, ``slack`` and ``electrical`` then passed on the top
  (top-dev-1: setup +84.0 ps, hold +10.3 ps).
- signoff-clean-9 (c0b2981) started at 07:38 UTC, with two DRC draws on the
  working build's layouts beside it for a while (drc_draws.rst). It gave

  ::

      SIGNOFF PASS tmux_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS tmux_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  at 08:35 and 09:29 UTC, with ``lock`` and the new goals compared. Every
  figure of the partition equals signoff-clean-8's but the simulator's run
  time. The own checks of the base then passed: the partition's clock tree
  (insertion 245.1 ps, skew 38.8 ps at SS), SLVT share (9.4% and 5.7%),
  utilization (62.7%), flat timing (setup +38.5 ps at SS, hold +5.1 ps at FF
  in both modes), equivalence of both levels, scan shift through all 30
  chains, the four-state check on RTL and netlists and the cap reserve
  (205.1 ps). The ECO revision was then built on the routed base: 0 cells
  added or moved and 48 rewired, equivalent to the patched RTL, no router
  violation, setup +29.4 ps at SS and hold +5.6 ps at FF in the flow's
  check, 107.4 ps of the reserve left after the cap, and its bench passed.
  At 10:40 UTC the run was in the ``tmux_part_eco`` sign-off, with every
  check reported so far passing, and ``tmux_top_eco`` was still to come.
  The session had to end before the run could finish, so it is not a whole
  clean run and release 1.2 is not signed off by it.

The partition's DEF of signoff-clean-8 and -9 and the top's DEF of
signoff-clean-9 are byte-identical to the working build's at the same
commit, so the working build stood in for the clean run's layouts in the
checks that ran beside it.

Release 1.1
-----------

Run signoff-clean-6 is the run of record for release 1.1, with each SRAM's
clock gated (sram_clock_gating.rst). It is one ``make signoff`` from a fresh
clone of commit f3d8fa5 inside the project's working folder, with ``build/``
empty, on eight threads for the layout and the sign-off command
(``LAYOUT_THREADS=8 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record``), held to eight
cores. DRC draws ran on four and three other cores beside it
(drc_draws.rst). It started at 16:02 and ended at 19:42 UTC on 2026-12-26,
3 hours 40 minutes (13,203 s) in all, with exit status 0. Run signoff-clean-2 is the run of
record for release 1.0, further below. The four sign-off runs took 38 to 56
minutes each, against 30 to 39 in signoff-clean-2, with the draws sharing
the machine throughout.

Verdicts of signoff-clean-6
---------------------------

::

    SIGNOFF PASS tmux_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tmux_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tmux_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tmux_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``lock`` compared the locked limits, power goals included, at every level.
``record`` renewed ``runs/signoff.csv`` from this run: the power, the
slacks, the cell counts and areas and the wire lengths moved, as the table
below gives.

.. list-table::
   :header-rows: 1

   * - Step
     - UTC
     - Minutes
   * - partition, synthesis to GDS and views
     - 16:02 to 16:05
     - 3
   * - ``tmux_part`` sign-off
     - 16:05 to 16:43
     - 38
   * - partition checks, top synthesis to GDS
     - 16:43 to 16:48
     - 5
   * - ``tmux_top`` sign-off
     - 16:48 to 17:33
     - 45
   * - own checks of the base, cycle match, ECO build, its equivalence, timing and bench
     - 17:33 to 17:59
     - 26
   * - ``tmux_part_eco`` sign-off
     - 17:59 to 18:39
     - 40
   * - ``tmux_top_eco`` sign-off, top DEF compared with the base's
     - 18:40 to 19:36
     - 56
   * - own checks of the ECO revision
     - 19:36 to 19:42
     - 6

Figures of signoff-clean-6
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-clean-2 (02c1983, release 1.0)
     - signoff-clean-6 (f3d8fa5, release 1.1)
   * - Power, partition and block
     - 97.1, 589.8 mW
     - 61.1, 373.7 mW
   * - ``tmux_part`` setup at SS, hold at FF
     - +44.6, +4.2 ps
     - +42.5, +8.0 ps
   * - ``tmux_top`` setup at SS, hold at FF
     - +92.5, +14.0 ps
     - +92.6, +11.7 ps
   * - ``tmux_part_eco`` setup at SS, hold at FF
     - +43.1, +4.3 ps
     - +42.5, +8.0 ps
   * - Flat setup at SS, hold at FF, base and ECO
     - +38.2, +4.5 ps; +38.0, +5.2 ps
     - +32.7, +8.9 ps; +32.8, +9.0 ps
   * - Partition clock insertion and skew at SS
     - 232.6, 34.9 ps
     - 223.6, 24.4 ps
   * - IR drop, partition and top
     - 0.47%, 1.09%
     - 0.52%, 0.68%
   * - Cells placed, partition and top
     - 63,254, 15,149
     - 62,840, 15,879
   * - Cap reserve at SS (base), left after the cap (ECO)
     - 199.5 ps, 106.1 ps
     - 197.2 ps, 124.8 ps
   * - ECO cells added or moved, rewired
     - 0, 48
     - 0, 48
   * - Mutants caught, partition and ECO partition (seed 0)
     - 29/30, 16/20
     - 29/30, 17/20 and 29/30, 16/20
   * - Mutants caught, top and ECO top (seed 0)
     - 28/30, 18/20
     - 27/30, 18/20 and 27/30, 18/20
   * - Bench runs, cycle match
     - 11 runs, 0 misses
     - 11 runs, 0 misses

The top's IR drop falls with the partitions' power, which its run loads
into each partition. The partition's rises from 0.47% to 0.52% while its
power falls. In signoff-clean-6 the worst point (3.67 mV, from
``ir/VDD.voltage.csv``) is the M1 rail at (149.3, 73.7) um, under the
second-level clock buffer ``clkbuf_2_3__f_core_clk`` at the west end of a
row segment. Release 1.0's worst point was not kept, so we cannot say how
far it moved. The mutant
draws changed with the RTL; runs/mutant_survivors.rst gives the survivors.

Own checks of signoff-clean-6
-----------------------------

::

    clock core_clk at SS: 15066 sinks, insertion 223.6 ps (limit 280), skew 24.4 ps (limit 60)
      SRAM clock pins: 12, from 207.7 to 214.0 ps
    clock core_clk at FF: 15066 sinks, insertion 148.0 ps (limit 280), skew 17.2 ps (limit 60)
      SRAM clock pins: 12, from 133.8 to 140.7 ps
    SLVT: 4920 of 62840 cells, 7.8% (limit 28%)
    utilization: 18050 of 28812 um2 of core, 62.6% (limit 63%)
    SLVT: 679 of 15879 cells, 4.3% (limit 28%)
    flat func SS: setup WNS 32.7 ps TNS 0.0 ps, hold WNS 35.4 ps TNS 0.0 ps, PASS
    flat func FF: setup WNS 238.9 ps TNS 0.0 ps, hold WNS 8.9 ps TNS 0.0 ps, PASS
    flat shift SS: setup WNS 4947.9 ps TNS 0.0 ps, hold WNS 35.4 ps TNS 0.0 ps, PASS
    flat shift FF: setup WNS 5402.2 ps TNS 0.0 ps, hold WNS 8.9 ps TNS 0.0 ps, PASS
    SCAN SHIFT PASS (both levels, 30 chains)
    XCHECK PASS (RTL and both final netlists)
    cap reserve at SS: worst 197.2 ps (bound 150 ps)
    CYCLE MATCH PASS (11 runs, 0 misses)
    eco cells, logic: added 0, removed 0, moved 0, resized 0, rewired 48
    eco top: DEF unchanged from the base (placement, pins, pin order, outline, base layers)

The ECO revision's own checks (``make eco-checks``) gave the same clock
tree, SLVT and utilization lines for the changed partition, the top's SLVT
share over its abstract, the scan shift through all 30 chains and XCHECK
PASS on its netlists, and flat timing with the changed partition::

    flat func SS: setup WNS 32.8 ps TNS 0.0 ps, hold WNS 35.4 ps TNS 0.0 ps, PASS
    flat func FF: setup WNS 238.9 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps, PASS
    flat shift SS: setup WNS 4947.2 ps TNS 0.0 ps, hold WNS 35.4 ps TNS 0.0 ps, PASS
    flat shift FF: setup WNS 5402.2 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps, PASS

The ECO top's ``frozen`` check judged its ports, netlist, clock tree and
logic against the base's routed netlist and passed (4 of 4 items), and the
ECO partition's against the new base (6 of 6).

Both equivalence runs of the base's final netlists and the ECO's against the
patched RTL gave EQUIVALENT, and every planted-fault test failed as it must
(clock tree, SLVT share, utilization, channel width, flat timing, scan
chains, four-state check, ECO cell count, equivalence of a wrong compare).

The clock-tree check reads the partition's SPEF with 937 warnings that an
instance is not found: the 272 cells inside the kept decision modules carry
a hierarchy divider in their names, which the reader splits. All 272 are
logic cells, none on a clock net, so the clock figures are whole; their
nets are timed without parasitics in that check only. We left this as it
is.

Attempts before signoff-clean-6
-------------------------------

Three whole runs started before this one did not finish. signoff-clean-3
(baab044) failed the partition's ``rtl`` check on a hierarchical reference
of the gate checks, signoff-clean-4 (16a7099) was cut off when the machine
shut down, and we stopped signoff-clean-5 (74d4c4b) because the pending
rows of the power goals, met by then, would have failed the ``goals`` check
at every level. sram_clock_gating.rst gives each.

Verdicts of signoff-clean-2
---------------------------

::

    SIGNOFF PASS tmux_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tmux_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tmux_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tmux_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

This time the command found the locked limits and compared them, so
``lock`` passed at every level, one check more than in signoff-clean-1.
``record`` wrote each level's figures to ``runs/signoff.csv``; they equal
those already recorded, so the file is unchanged. The make target's last
lines::

    eco top: DEF unchanged from the base (placement, pins, pin order, outline, base layers)
    EXIT 0 after 10095 s

.. list-table::
   :header-rows: 1

   * - Step
     - UTC
     - Minutes
   * - partition, synthesis to GDS and views
     - 03:35 to 03:37
     - 2
   * - ``tmux_part`` sign-off
     - 03:37 to 04:07
     - 30
   * - partition checks, top synthesis to GDS
     - 04:07 to 04:10
     - 3
   * - ``tmux_top`` sign-off
     - 04:10 to 04:48
     - 37
   * - own checks of the base, cycle match, ECO build, its equivalence, timing and bench
     - 04:48 to 05:09
     - 21
   * - ``tmux_part_eco`` sign-off
     - 05:09 to 05:39
     - 30
   * - ``tmux_top_eco`` sign-off, top DEF compared with the base's
     - 05:40 to 06:19
     - 39
   * - own checks of the ECO revision
     - 06:19 to 06:23
     - 4

Run signoff-clean-2 took 9 minutes longer than signoff-clean-1. A new user's trial of
the README's commands ran beside it on the other cores of the machine
(runs/release.rst).

Figures of signoff-clean-2
--------------------------

The partition's, the top's and the ECO partition's DEF are equal byte for
byte to those of signoff-clean-1 and of the working build, so every layout
figure repeats. The GDS files differ only in the date that the stream
writes.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-clean-1 (38561b2)
     - signoff-clean-2 (02c1983)
   * - ``tmux_part`` setup at SS, hold at FF
     - +44.6, +4.2 ps
     - +44.6, +4.2 ps
   * - ``tmux_top`` setup at SS, hold at FF
     - +92.5, +14.0 ps
     - +92.5, +14.0 ps
   * - ``tmux_part_eco`` setup at SS, hold at FF
     - +43.1, +4.3 ps
     - +43.1, +4.3 ps
   * - Flat setup at SS, hold at FF, base and ECO
     - +38.2, +4.5 ps; +38.0, +5.2 ps
     - the same
   * - IR drop, partition and top
     - 0.47%, 1.09%
     - 0.47%, 1.09%
   * - Cap reserve at SS (base), left after the cap (ECO)
     - 199.5 ps, 106.1 ps
     - 199.5 ps, 106.1 ps
   * - Mutants caught, partition and ECO partition (seed 0)
     - 29/30, 16/20
     - 29/30, 16/20
   * - Mutants caught, top and ECO top (seed 0)
     - 28/30, 18/20
     - 28/30, 18/20
   * - Bench runs, cycle match
     - 11 runs, 0 misses
     - 11 runs, 0 misses
   * - ``lock``
     - not applicable (clone outside the working folder)
     - passed at all four configurations

The survivors are those of runs/mutant_survivors.rst. The bench changes
after 38561b2 (the ``counters`` run shortened, the model's unlock edge) move
no figure that the sign-off command records.

Own checks of signoff-clean-2
-----------------------------

Every own check printed the same result lines as in signoff-clean-1, given
below, and every planted-fault test failed as it must. The one difference is
in the cycle match's edge counts, which follow the bench changes after
38561b2: the ``markers`` run now takes 5,735 core edges (was 5,748) and the
``counters`` run 42,440 (was 82,081), with 0 misses in each.

Earlier run signoff-clean-1
---------------------------

Run signoff-clean-1 was the first whole ``make signoff`` from a fresh clone,
at commit 38561b2, with the same settings. The clone lay outside the
project's working folder, so the command marked ``lock`` not applicable. It
ran from 23:19 to 01:58 UTC, 2 hours 39 minutes (9,515 s), with exit
status 0.

Verdicts
~~~~~~~~

::

    SIGNOFF PASS tmux_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tmux_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tmux_part_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tmux_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The clone lay outside the project's working folder, so the command found no
locked limits to compare and marked ``lock`` not applicable. The limits had
been compared with ``signoff lock`` at commit 26bb13b (``LOCK PASS``), and
CI compares them on every landing. ``record`` wrote each level's figures to
``runs/signoff.csv``, and they equal those already recorded, so the file is
unchanged.

.. list-table::
   :header-rows: 1

   * - Step
     - UTC
     - Minutes
   * - partition, synthesis to GDS and views
     - 23:20 to 23:22
     - 2
   * - ``tmux_part`` sign-off
     - 23:22 to 23:52
     - 30
   * - top, synthesis to GDS
     - 23:52 to 23:55
     - 3
   * - ``tmux_top`` sign-off
     - 23:55 to 00:30
     - 35
   * - own checks of the base, cycle match, ECO build, its equivalence, timing and bench
     - 00:30 to 00:49
     - 19
   * - ``tmux_part_eco`` sign-off
     - 00:49 to 01:18
     - 29
   * - ``tmux_top_eco`` sign-off, top DEF compared with the base's
     - 01:18 to 01:55
     - 36
   * - own checks of the ECO revision
     - 01:55 to 01:58
     - 4

Figures against the earlier runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layouts are those of the earlier runs: the partition's and the top's
DEF are equal byte for byte to those of part-signoff-4 and top-signoff-5, so
every layout figure repeats.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run
     - signoff-clean-1
   * - ``tmux_part`` setup at SS, hold at FF
     - +44.6, +4.2 ps (part-signoff-4)
     - +44.6, +4.2 ps
   * - ``tmux_top`` setup at SS, hold at FF
     - +92.5, +14.0 ps (top-signoff-5)
     - +92.5, +14.0 ps
   * - ``tmux_part_eco`` setup at SS, hold at FF
     - +43.1, +4.3 ps (eco-part-signoff-1)
     - +43.1, +4.3 ps
   * - ``tmux_part_eco`` frozen
     - 0 added, moved or resized, 150 nets rerouted
     - the same
   * - IR drop, partition and top
     - 0.47%, 1.09%
     - 0.47%, 1.09%
   * - Mutants caught, top (seed 0)
     - 28/30, 18/20
     - 28/30, 18/20
   * - Mutants caught, partition (seed 0)
     - 28/30, 15/20 (part-signoff-4)
     - 29/30, 16/20
   * - Mutants caught, ECO partition (seed 0)
     - 28/30, 15/20 (eco-part-signoff-1)
     - 29/30, 16/20
   * - Bench runs
     - 10
     - 11 (``counters`` added)

Own checks
~~~~~~~~~~

::

    clock core_clk at SS: 15066 sinks, insertion 232.6 ps (limit 280), skew 34.9 ps (limit 60)
    clock core_clk at FF: 15066 sinks, insertion 154.6 ps (limit 280), skew 27.0 ps (limit 60)
    SLVT: 5160 of 63254 cells, 8.2% (limit 28%)
    utilization: 18065 of 28812 um2 of core, 62.7% (limit 63%)
    SLVT: 665 of 15149 cells, 4.4% (limit 28%)
    flat func SS: setup WNS 38.2 ps TNS 0.0 ps, hold WNS 23.3 ps TNS 0.0 ps, PASS
    flat func FF: setup WNS 246.8 ps TNS 0.0 ps, hold WNS 4.5 ps TNS 0.0 ps, PASS
    flat shift SS: setup WNS 4927.2 ps TNS 0.0 ps, hold WNS 23.3 ps TNS 0.0 ps, PASS
    flat shift FF: setup WNS 5408.2 ps TNS 0.0 ps, hold WNS 4.5 ps TNS 0.0 ps, PASS
    SCAN SHIFT PASS (both levels, 30 chains)
    XCHECK PASS (RTL and both final netlists)
    cap reserve at SS: worst 199.5 ps (bound 150 ps)
    CYCLE MATCH PASS (11 runs, 0 misses against eda8899)
    eco cells, logic: added 0, removed 0, moved 0, resized 0, rewired 48
    eco top: DEF unchanged from the base (placement, pins, pin order, outline, base layers)

The ECO revision's own checks (``make eco-checks``) gave the same clock tree,
SLVT and utilization lines for the changed partition, the top's SLVT share
over its abstract, the scan shift through all 30 chains and XCHECK PASS on
its netlists, and flat timing with the changed partition::

    flat func SS: setup WNS 38.0 ps TNS 0.0 ps, hold WNS 22.2 ps TNS 0.0 ps, PASS
    flat func FF: setup WNS 247.5 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps, PASS
    flat shift SS: setup WNS 4924.3 ps TNS 0.0 ps, hold WNS 22.2 ps TNS 0.0 ps, PASS
    flat shift FF: setup WNS 5408.2 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps, PASS
    die: 92745 sinks, 475.5 to 519.2 ps, skew 43.7 ps (SS)
    die: 92745 sinks, 319.8 to 364.3 ps, skew 44.5 ps (FF)

The ECO top's ``frozen`` check judged its ports, netlist, clock tree and
logic against the base's routed netlist and passed (4 of 4 items). This run
is the first in which the ECO revision's top signs off.

Both equivalence runs of the base's final netlists and the ECO's against the
patched RTL gave EQUIVALENT, and every planted-fault test failed as it must
(clock tree, SLVT share, utilization, channel width, flat timing, scan
chains, four-state check, ECO cell count, equivalence of a wrong compare).

After the run
~~~~~~~~~~~~~

Commits after 38561b2 changed the bench and its model only: two links of
each truncation row stay at 0 and the ``counters`` run is shorter (31dbc55),
the model unlocks at the unlock edge of a relock, tested in the ``markers``
run (ba9581f), and the ECO bench patch follows both. The RTL, constraints
and flow are unchanged, and so is every layout. On the latest bench, CI
passes (``.ci/run`` in a fresh clone of 50c2fd9, 18.5 minutes, with the top's
mutants at 28/30 and 18/20), and the other draws on the latest bench, run at commit 50c2fd9 in the
project's folder with ``--only lock,design,bench,coverage,mutants``, give
the partition 29/30 and 16/20 (seed 0) and 28/30 and 19/20 (seed 1), and the
top 28/30 and 18/20 (seed 1), with the survivors of runs/mutant_survivors.rst
and ``lock`` passing. Run signoff-clean-2 is the whole ``make signoff`` at
commit 02c1983. The commits from 50c2fd9 to 02c1983 touch documents and run
records only.
