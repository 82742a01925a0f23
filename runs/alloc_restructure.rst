Allocation loop restructured for the crossing cap
=================================================

The first routed base kept 63.2 ps at SS behind the truncate decision, and
the crossing cap tried on it missed setup by 381.5 ps (``eco_trial.rst``).
The selected count was a 36:1 lookup behind the grant, and the enable then
fanned out to 36 rows of 19 bits. We moved the decision ahead of the grant,
one per FIFO head, and judged each step at global route with the reserve
check and, from step 3, with the ECO on the routed base. All steps keep the
outputs cycle for cycle equal to the reference RTL (``make cycle-match``,
0 mismatches in all ten runs at the last step).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Reserve at SS (ps)
     - ECO setup at SS (ps)
     - Utilization
   * - 1. A kept decision module per head, the head's row registered one-hot in the FIFO, table rows behind clock gates
     - 173.5 through the decision, but count bits arrive after its required time
     - not run
     -
   * - 2. Each head's count in a register that follows the stores into its row
     - 126.2 (groute)
     - not run
     -
   * - 3. Bank-full flags as registers of their own, repair keeps 150 ps at each decision
     - 205.2 (groute), 199.3 (routed)
     - -7.7, spares at the allocator's centre
     -
   * - 4. Spares beside each decision's driver
     - 217.6
     - +26.8
     - 64.0%, over 63%
   * - 5. Tail looked up after the grant
     - not measured
     - not run
     - 63.3%, over 63%
   * - 6. Heads on one row found from parity and crossing instead of one-hot rows
     - 199.5
     - +38.0
     - 62.7%

Step 1 made the decision early, but the count for the cap's compare still
came from a lookup that repair had sized for the count's own path, which
ends at the row's flops. Its bits arrived at 590 to 740 ps against a
decision required at about 617 ps, so the cap would have missed by about
220 ps. Step 2 takes the count from a register, so its bits arrive about
250 ps ahead of the decision's required time. The decision's own path then
kept only 126 ps, because the pointer's top bit reached the decisions
through a weak inverter with a fanout of 11. Step 3 gave each bank a full
flag of its own and let repair see every path through a decision with
150 ps taken off the period.

The first ECO on step 3 missed by 7.7 ps. The decision's driver, an
``AO32x1``, drove 14 fF of wire to the spare OR2 at the allocator's centre
(110 ps), and the OR2 drove the decision's loads (131 ps). With the spares
beside the driver (step 4) the ECO adds about 75 ps at the decision and
meets timing. Steps 5 and 6 took back the area that the registered counts
had added: the tail only feeds the SRAM write register and is now read
after the grant, and the comparisons between heads use the 6-bit parity and
crossing instead of 36-bit rows.

Last step
---------

``make part-cap-slack`` on the routed base (SS, extracted):

::

    cap reserve g_quad[1].u_alloc.g_head[3].u_decide: 199.5 ps (through the decision 199.5 ps: rows 199.5,
        heads 207.7, pointers 260.6, drop 400.0; count bits lead the decision's required time by 234.7 ps)
    cap reserve at SS: worst 199.5 ps (bound 150 ps)
    reserve check passed 198.5 ps and failed 200.5 ps around its figure of 199.5 ps

The ECO trial on the same base (``make eco-part eco-timing eco-cells
eco-equiv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - First base
     - Restructured base
     - Its ECO
   * - Setup WNS, func SS (ps)
     - +22.0
     - +38.2
     - +38.0
   * - Hold WNS, func FF (ps)
     - +5.4
     - +6.0
     - +6.1
   * - Reserve at the decisions, SS (ps)
     - 63.2
     - 199.5
     - 106.1 left
   * - Cells added or moved (limit 300)
     -
     -
     - 0 (48 rewired: 36 spares, 12 decision drivers)
   * - Nets routed again, router violations
     -
     -
     - 144, 0
   * - Equivalence with the patched RTL
     -
     -
     - equivalent, and a compare with bit 6 for bit 7 fails

The routed base has 63,254 cells (15,054 flops), 8.2% SLVT, utilization
62.7%, and clock insertion 232.6 ps with 34.9 ps of skew at SS. Flat timing
of the whole block with this partition gives +38.2 ps setup at SS and
+4.5 ps hold at FF.

What was not run
----------------

- No whole sign-off of the ECO revision, whose configuration is still a
  draft, and no bench test of the cap or of the truncation counter's
  saturation.
- The per-head decisions were reviewed by working cases against the
  requirements and the plan (design review T1 and T2), and checked in
  simulation only; no formal proof covers the count registers.
