Crossing-cap ECO trial on the routed partition
==============================================

We measured the slack that the signed-off partition keeps for the crossing
cap, then made the cap on a copy of the routed base as the ECO revision will
make it, proved the result against the patched RTL and timed it. The change
is correct and within its cell limit, but it misses setup at SS by 381 ps, so
the ECO revision cannot be signed off from this base.

Reserved slack in the base
--------------------------

The specification keeps at least 150 ps at SS on every path through the
truncate decision to its loads (review finding R6). ``make part-cap-slack``
finds each allocator's decision in the routed database and times every path
through it to the count and tail rows, the bank pointers and the drop
register that feeds the truncation counters, on the base's extracted
parasitics. The base keeps 63.2 ps.

.. list-table::
   :header-rows: 1

   * - Slack at SS (ps)
     - Count rows
     - Tail rows
     - Pointers
     - Drop register
   * - Quad 0
     - 89.6
     - 107.2
     - 103.2
     - 205.8
   * - Quad 1
     - 63.2
     - 94.2
     - 133.0
     - 216.2
   * - Quad 2
     - 86.7
     - 94.2
     - 121.2
     - 134.2

::

    cap slack at SS: worst 63.2 ps at g_quad[1].u_alloc.g_row[3].count[4]$_SDFFE_PP0P_/D (bound 150 ps)
    FAIL cap slack 63.2 ps under 150 ps

The worst path runs from a FIFO head's parity bit through the drain-first
arbitration and the grant to the bank select of the pointer, whose top bit is
the decision (605 ps). The enable then fans out to 36 rows of 19 bits and the
pointers: a ``BUFx12f`` with 43 loads, a ``BUFx6f`` with 21, an ``AO21x1``
with 11 loads and 127 ps of slew, and the row's mux, 260 ps in all against
the 100 ps that the loop budget gives the enable fanout. The decision itself
arrives about where the budget puts it. The check is seen to pass at 62.2 ps
and fail at 64.2 ps on the same database.

The change
----------

``eco/crossing_cap.patch`` changes one line of ``tmux_alloc_decide``.
``make eco-part`` reads ``build/tmux_part/final.odb`` and writes
``build/eco/tmux_part/``. The layout holds the decision as its complement,
the store enable, and synthesis shares it with the bank-full test of the SRAM
write, so the script works by function, not by name.

- The decision is the net that both pointers' top bits reach first and whose
  fanout covers all 705 row, pointer and drop endpoints of the quad. Its
  polarity is read from the cells' Liberty functions with both banks empty
  and full.
- The selected count is the kept module's port in the synthesized netlist.
  Nothing reads it in the base, but its logic survives in the layout under
  the same net names, and it equals the synthesized count (an equivalence
  run with the 15 nets brought out as ports, 24 s).
- Three spares of each allocator take the compare: an OA21 for
  c7 & (c6 | c5), a NOR4 for count < 160, and an OA21 that ANDs it with the
  bank's room. The decision's driver moves to a net of its own, and the AND
  drives the old net, so every load keeps its pins.
- The SRAM write keeps the bank-full test. In quads 0 and 2 its branch of the
  tree moves to the bank's room. In quad 1 it sits behind an inverter that
  also feeds the drop register and a pointer, so a spare inverter gives it
  the complement.
- The 41 nets whose pins changed lose their wires and are routed again in an
  incremental global route and a detailed route, with no violation.

Cells and equivalence
---------------------

.. list-table::
   :header-rows: 1

   * - Cells against the base
     - Count
   * - Added, removed, moved, resized
     - 0, 0, 0, 0
   * - Rewired (10 spares, 3 decision drivers, 3 loads of the SRAM write)
     - 16
   * - Added or moved, limit 300
     - 0
   * - Nets rerouted, as sign-off's frozen check counts them
     - 120

Sign-off's frozen check passes pins, pin order, outline, clock tree,
placement and base layers against the base DEF, so the change is metal
only.
The count script is seen to fail on a base list with 301 cells moved one
site.

``make eco-equiv`` proves the changed netlist equal to the patched RTL in
about 10 s. With the base's synthesis hints the same run found no relation
between the registers after 11 minutes, with the 2,115 capped endpoints
undecided. The hints of the patched RTL's own synthesis
(``build/eco/synth``, which is also the revision's synthesized netlist)
close it. A copy whose compare takes c6 for c7 ends with a difference found.

Timing
------

On the changed layout's extracted parasitics (``make eco-timing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup WNS, func SS (ps)
     - +22.0
     - -381.5
   * - Setup TNS, SS and FF (ps)
     - 0
     - -673,991
   * - Hold WNS, func SS (ps)
     - +29.8
     - +29.9
   * - Setup WNS, func FF (ps)
     - +145.3
     - +145.3
   * - Hold WNS, func FF (ps)
     - +5.4
     - +5.2
   * - Slack behind the decisions, SS (ps)
     - +63.2
     - -381.5
   * - Slack behind the decisions, FF (ps)
     -
     - +171.0
   * - Router violations
     - 0
     - 0

All 2,115 capped endpoints fail at SS. The worst path shows why:

::

    304.9 ^ g_link[6].u_fifo.head_entry[56]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
    460.6 v rebuffer1461/Y (BUFx2_ASAP7_75t_L)
    597.2 v _052774_/Y (OR5x1_ASAP7_75t_L)
    662.2 ^ _052778_/Y (NOR5xp2_ASAP7_75t_SL)
    817.5 v _052782_/Y (OAI21xp5_ASAP7_75t_R)          selected count bit 7
    879.1 v spare_alloc1_0/Y (OA21x2_ASAP7_75t_R)
    929.4 ^ spare_alloc1_6/Y (NOR4xp25_ASAP7_75t_R)
   1029.7 ^ spare_alloc1_1/Y (OA21x2_ASAP7_75t_R)     new store enable
   1309.1 ^ g_quad[1].u_alloc.g_row[3].count[4]$_SDFFE_PP0P_/D
    927.6   data required time

The selected count arrives at 700 to 820 ps, 100 to 200 ps after the
pointer's decision. In the base nothing reads it, so it was never timed,
and its 36-row select is built of small, slow cells placed away from the
decision. The compare and the AND add 210 ps, and the enable tree its 280 ps
behind them.

We tried three ways to close it, and none fits an ECO.

- The layout tool's timing repair on the changed layout, with every move
  allowed, judged the target out of reach (it needs a period of 1,132 ps),
  and took its changes back.
- As a bound, every cell of the selected count's cones on a failing path,
  2,439 cells, was swapped to SLVT in place. Setup was still -182.8 ps.
- A compare for each row on the row's own count, which arrives early,
  takes three cells a row, 324 in the partition, and still leaves the
  pointers and the drop register on the slow select.

Cause and fix
-------------

The loop in the base has two faults, and both belong to the base.

- The enable fanout takes 260 ps, so the reserve is 63 ps, not 150.
- The selected count is not timed. A compare on it can only land after a
  select that arrives 100 to 200 ps after the decision it joins.

A base that takes the cap must time the count path and keep the reserve. It
can decide per FIFO head, beside the arbitration: each head's full test and
count compare from its own row lookup, picked by the grant with the pointer,
and the row enables decoded from each head's row before the pick. With the
compare already in the loop and its limit on tie cells at the kept module's
ports, the ECO becomes a change of ties.

What was not run
----------------

- No whole sign-off of the ECO revision. Its configuration
  ``signoff/tmux_part_eco.toml`` is a draft. It passes ``design`` and
  ``frozen`` as noted above. The base's bench also passes on the patched RTL
  (``--only bench``), because no test stores more than 160 stubs of one
  crossing in a bank. The bench and the reference model still need the cap,
  a test that crosses it, and the saturation of the 8-bit truncation count
  that the cap makes reachable (review finding R14).
- No view, GDS merge at the top or flat timing with the changed partition.

Second trial
------------

The base was then restructured as proposed above, with each head's count
taken from a register instead of a lookup, which no tie change needed. On
the new routed base the reserve is 199.5 ps and the cap meets timing with
no cell added or moved (``alloc_restructure.rst``).
