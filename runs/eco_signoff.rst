Sign-off of the crossing-cap ECO revision
=========================================

The ECO revision is the routed base with the crossing cap made by
``flow/tmux_part/eco.tcl`` (``alloc_restructure.rst``), the RTL patched by
``eco/crossing_cap.patch`` and the bench by ``eco/crossing_cap_bench.patch``.
Both levels were signed off with their own configurations,
``signoff/tmux_part_eco.toml`` and ``signoff/tmux_top_eco.toml``, each with a
``[frozen]`` table against the base and the same locked limits.

Bench of the revision
---------------------

``make eco-bench`` builds the patched bench on the patched RTL. The model
truncates a stub whose crossing already holds 160 entries in its quad bank,
and the eleventh run, ``cap``, takes crossings past the cap from one link
back to back, from two links in consecutive cycles and in one cycle, with a
full bank, at exactly 160 and 159, and one link to 453 stubs in a crossing,
whose truncation count saturates at 255. All eleven runs pass. The ``cap``
run fails on the base RTL (header counts of 453, 222 and 200 against the cap),
and a cap at 161, a cap at 159 and a wrapping truncation counter, each
planted in a scratch copy of the RTL, were caught by it.

Partition
---------

Run eco-part-signoff-1 (commit ``90e586e``): SIGNOFF PASS.

::

    PASS  frozen       6 of 6 items passed, 160 s
    PASS  bench        14 of 14 items passed, 519 s
    PASS  gatesim      22 of 22 items passed, 971 s
    SIGNOFF PASS tmux_part_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (part-signoff-4)
     - ECO (eco-part-signoff-1)
   * - Setup WNS at SS (ps)
     - +44.6
     - +43.1
   * - Hold WNS at FF (ps)
     - +4.2
     - +4.3
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets routed again
     -
     - 150
   * - Synthesized cells of the RTL
     - 48,591
     - 48,362
   * - Placed cells, utilization
     - 63,254, 62.7%
     - 63,254, 62.7%
   * - IR drop, power
     - 0.47%, 97.1 mW
     - 0.47%, 97.1 mW
   * - Coverage, lines and branches
     - 99.1%, 96.8%
     - 99.1%, 97.3%
   * - Mutants caught, all and control
     - 93%, 75%
     - 93%, 75%

The frozen check holds pins, pin order, outline, clock tree, placement and
base layers to the base's DEF, so the change is metal only. Equivalence
compares the changed netlist with the patched RTL's own synthesis.

Top
---

The top is frozen in the ECO revision: its routed DEF is the base's, and
only the partition inside its GDS and views changes.
``signoff/tmux_top_eco.toml`` takes the changed partition's GDS and views and
the patched RTL and bench, with the base's top DEF as the frozen start.

Run eco-top-signoff-1 failed on the configuration. Its bench took the base
bench's test file from the design's include folder, so the ``cap`` run did
not build, and the frozen check refused the start because the revision named
the base's DEF as its own. The revision now has its own copy of the top DEF
and the patched bench's include folder.

Run eco-top-signoff-2 (commit ``1987b73``): 29 checks pass, ``frozen`` fails.

::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2004 s
    ERROR frozen       0 of 1 items passed, 17 s
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL tmux_top_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

The command compares the files' contents and will not judge a layout against
an identical start, which is what a frozen level that the ECO leaves alone
gives. The item stands in ``signoff/pending`` as a ``tool:`` row, and
``make eco-top-signoff`` compares the revision's top DEF with the base's byte
for byte in its place. That comparison was seen to fail on a copy with one
cell's x moved. Run eco-top-signoff-3 (commit ``cf738ba``), with the row in
place and no other change, ends:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN tmux_top_eco (not signed off): 30 passed; open: frozen; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (top-signoff-5)
     - ECO (eco-top-signoff-2)
   * - Setup WNS at SS (ps)
     - +92.5
     - +92.5
   * - Hold WNS at FF (ps)
     - +14.0
     - +14.0
   * - IR drop, worst rail
     - 1.09%
     - 1.09%
   * - Power on the workload (mW)
     - 589.8
     - 589.8
   * - DRC beyond stock blocks
     - 0
     - 0

What was not run
----------------

- A whole ``make signoff`` from a clean checkout, which now includes both
  ECO runs.
- The sign-off's mutant draw leaves a truncation counter bit alive in the
  partition instance that it names (``dut.u_part5``), since the ``cap`` run
  takes only partitions 0 to 3 past the cap. The run needs a capped crossing
  there too, which means both ECO runs again.
- Coverage and mutants of the ECO bench were run by the sign-off command
  only, not separately.

The frozen top signed off
-------------------------

The command also takes a netlist as ``frozen.start`` for the kinds ports,
netlist, clock_tree and logic. The ECO top's configuration now starts from
the base's routed netlist with those four kinds, and make compares the top's
DEF with the base's byte for byte for the layout kinds (placement, pins,
pin order, outline, base layers). Alone, the check gave::

    PASS  frozen       4 of 4 items passed, 31 s
            note: nothing fails under the pending row tmux_top_eco:frozen in signoff 1.6d: remove the row if its fault is mended

so the ``tool:`` row was removed and ``signoff/pending`` is empty. The
``cap`` run now takes a crossing past the cap in every partition, and the
truncation counter bit of ``dut.u_part5`` is caught. In the clean run
signoff-clean-1 (clean_signoff.rst) both ECO configurations give SIGNOFF
PASS, the top with 29 checks passed, ``frozen`` among them, and mutants at
28/30 and 18/20.

The ECO top's layout compare dropped
------------------------------------

The byte-for-byte compare could never fail: the ECO top's ``final.def`` was
made by copying the base top's. From commit ``72abfbc`` there is no copy and
no compare. The ECO top is the base top's DEF by construction, its GDS is
streamed from that DEF with the changed partition, and its configuration
reads the base's DEF. It has no layout check of its own. The command's
``frozen`` check still judges its ports, netlist, clock tree and logic
against the base's routed netlist.

On the repaired APB slave's layouts (signoff-clean-10 and the ECO top's own
run after it, clean_signoff.rst) the ECO top signed off in this form, with
``frozen`` passing its four kinds against the new base's routed netlist:

::

    PASS  frozen       4 of 4 items passed, 106 s
    SIGNOFF PASS tmux_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
