First sign-off of the routed partition
======================================

The first whole sign-off run of the routed partition failed on four points
that the layout owned. The build was also remade during the run, so its later
checks read a newer DEF than its first ones; the causes below hold for both.

::

    FAIL  equiv   fail macros: 4 of 900 macro inputs differ from the synthesised netlist:
                  g_quad[2].g_bank[1].u_bank.g_half[0].u_sram.u_macro/clk, ...
    FAIL  electrical  fail slew/func/SS: 3 pins over; worst hold13682/Y 0.3344 ns (at most 0.32)
    FAIL  clocks  fail slew/func/TT: 74.175 ps (at most 60), ...truncations[31]$_SDFFE_PP0P_/CLK; 60 of 14496 pins over
    FAIL  structure   fail unread_input: 5 unread inputs not listed under [[allow]]

- SRAM clocks behind clock gates. The clock stage hung each SRAM clock pin on
  the nearest clock net that drove registers, and for four SRAMs that was the
  output of a clock gate. Those SRAMs were then clocked only when the gate was
  open, which also broke the workload on the final netlist (power and IR drop
  could not run). A leaf now qualifies only if the SRAM's own clock net
  reaches it through buffers alone.
- Clock-pin slew. The SRAM clock pin is 25 fF, and hung on a register leaf of
  30 or more registers it slowed the whole leaf. Each SRAM now gets a leaf
  buffer of its own, fed where the nearest register leaf is fed, and leaves
  drive at most 24 registers. The worst clock-pin slew at TT fell from 74 ps
  to 31 ps.
- Slew after hold repair. Hold repair put ``HB1xp67`` on SRAM write data nets,
  each of which reaches both SRAMs of a stack 42 um apart. Slew and load are
  now repaired again after hold repair, with a tenth of each limit in hand.
- Unread inputs. Bits 15 to 12 of the register write data and bit 0 of the
  timeline cycle are read by nothing, as the interface's widths and the even
  drain bound make them. They are listed with that reason.

Hold at FF ended near 2 ps after routing, so repair at global route now keeps
15 ps of hold in hand, which routing brings to about 6 ps. The gate-level
simulations and the mutant score failed on the bench and top RTL of that
time, which changed before the second run.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Verdict
     - FAIL (10 checks)
     - PASS
   * - Setup slack, func SS (ps)
     - +35.3
     - +29.0
   * - Hold slack, func FF (ps)
     - +5.0
     - +5.8
   * - Worst clock-pin slew at TT (ps)
     - 74.2
     - 30.6
   * - Clock skew at registers (ps)
     -
     - 22.9
   * - Router violations, DRC beyond stock
     - 0, 0
     - 0, 0
   * - Cells placed
     - 60,279
     - 64,053
   * - Utilization
     - 61.7%
     - 62.5%

The second run took 27 minutes on 8 threads. Static IR drop was 3.9 mV
(0.56%, against 1.5% for the partition) and power 100.2 mW, 85.0 mW of it the
SRAMs with their added 3.5 mW each. Paths through the SRAMs rest on their
typical-only view and are estimates.
