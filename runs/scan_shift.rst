Scan shift through every chain
==============================

``make scan-check`` takes the final netlist of each level, the top with the
partition's netlist linked in, and checks every chain in two ways. A trace
walks back from each ``scan_out`` pin through buffers, inverters, scan flops
and the partition boundary to the chain's ``scan_in`` pin. It counts the flops
and inversions, follows each flop's clock and shift enable back to their ports,
and requires every scan flop of the level to sit on exactly one chain. The
simulator then shifts the netlist with the kit's cell models, starting from
unknown flops, with ``scan_en`` and ``scan_mode`` at 1 and both clocks at
100 MHz. Each chain gets a pseudo-random sequence of its own. Its output must
stay unknown until exactly as many edges have passed as the chain has flops,
and from then on show the bit sent that many edges earlier, inverted where the
chain inverts.

Run on the final netlists of both levels at ``29b5072``:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Length (flops)
     - Output
     - Known after (edges)
     - Bits compared
     - Result
   * - ``tmux_part``
     - 0 to 3
     - ``core_clk``
     - 3,624 each
     - true
     - 3,624
     - 129 each
     - pass
   * - ``tmux_top``
     - 0 to 23
     - ``core_clk``
     - 3,624 each
     - true
     - 3,624
     - 129 each
     - pass
   * - ``tmux_top``
     - 24
     - ``core_clk``
     - 469
     - inverted
     - 469
     - 3,284
     - pass
   * - ``tmux_top``
     - 25 to 28
     - ``core_clk``
     - 470 each
     - true
     - 470
     - 3,283 each
     - pass
   * - ``tmux_top``
     - 29
     - ``apb_clk``
     - 76
     - true
     - 76
     - 3,677
     - pass

The partition holds 14,496 scan flops and the top 89,401 (six partitions and
2,425 of its own), all on chains. Every scan flop has only ``QN``, so a chain
of even length ends true. The partition's chains also pass through 0, 2, 4 and
6 inverters, and chain 24 inverts because it is one flop shorter than the
others. Chains 0 to 23 hold no top flop. Each chain starts and ends
on a flop of its own clock, and chain 29 starts on the APB reset synchronizer's
first stage and ends on ``u_apb.apb_prdata[6]``.

The partition took 3.3 s and the top 6.7 s on a loaded machine, and the whole
target with its fault test 25 s.

Broken chains
-------------

``tests/scan_chain_fault.sh`` breaks three copies of the netlists and runs the
trace on each and the shift against the chains of the intact netlist. All six
runs failed as they should:

.. list-table::
   :header-rows: 1

   * - Copy
     - Trace
     - Shift
   * - partition, scan input of flop 1,000 of chain 1 tied to a spare's tie cell
     - ``chain 1: ends at TIELOx1_ASAP7_75t_R spare_alloc0_tie0 pin L``
     - chain 1 known after 2,624 edges, 1,071 mismatches
   * - partition, scan inputs of flop 1,000 of chain 1 and flop 2,000 of chain 2 swapped
     - ``chain 1: starts at scan_in[2], not scan_in[1]``
     - chain 1 never known, chain 2 known after 2,624 edges
   * - top, ``u_part1`` scan inputs 0 and 1 swapped
     - ``chain 4: starts at scan_in[5], not scan_in[4]``
     - chains 4 and 5 full at 3,624 edges, 59 of 129 bits wrong each

The last case keeps every length, so only the sequences of their own tell the
two chains apart.

The same checks passed on the placed netlists of both levels, with the same
lengths. Not checked here: capture (the scan flops' functional inputs with
``scan_en`` at 0), shift timing, which the sign-off's ``shift`` mode covers,
and any ATPG coverage.
