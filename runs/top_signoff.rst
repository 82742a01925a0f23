Sign-off runs of the top
========================

Three whole runs took the top from its first routed layout to sign-off. They
took 49, 48 and 36 minutes on eight threads, most of it in the DRC deck, which
covers 436 of the die's 2,178 windows of 10 um.

First run
---------

::

    FAIL  structure    fail unread_input: 19 unread inputs not listed
    FAIL  crossings    fail unlisted/func: 100 crossings with no [[crossing]] entry
    FAIL  lvs, drc     fail gds/cells: tmux_part is not drawn as in its library
    FAIL  drc          fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm'
    FAIL  levels       fail tmux_part: no run of its own has judged this GDS
    FAIL  goals        fail macro_power_mw: 0 (at least 252)
    FAIL  gatesim      fails from seed2 on assertions of the partition's walker

- The unread APB inputs (address bits 1 and 0, the enable, write data above
  bit 15) are listed with the interface's reason.
- The crossings are listed by scheme. The raw core reset still reached three
  registers of the APB handshake in functional mode, because synthesis had
  built the test bypass as an OA222 with a consensus term that case analysis
  on ``scan_mode`` cannot cut. The bypass now passes the raw reset through a
  gate of its own that synthesis keeps whole.
- The top's GDS had been streamed before the partition's was rebuilt.
- The M4 spacing markers lay inside two partition copies, where a grid via
  on an SRAM rail stood 36 nm from the signal wires ending on the pins of quad
  2's west pair. The partition's own DRC samples other windows and had missed
  them. The partition now keeps every SRAM pin edge 0.6 um from its M5 straps.
- Without a run of its own, the partition's power was unknown, and the goal
  on the partitions' power failed as it should, where the drop check alone
  would have passed an unloaded grid: the block drew 6.9 mW in all.

Second run
----------

With the partition's own run loaded, its 100.2 mW a copy, the drop reached
2.57% on VDD and 2.68% on VSS against 1.5% (record ``top_ir_drop``). The
partition's run had also become stale for the top, because its bench includes
the top's RTL, which the reset bypass had changed.

Third run
---------

On the partition with its clear SRAM pin edges and its own passing run on the
same GDS and RTL, the M7 straps every 5.4 um, and the reset bypass gate:

::

    SIGNOFF PASS tmux_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - First
     - Second
     - Third
   * - crossings
     - fail
     - fail
     - pass
   * - ir (worst of VDD and VSS)
     - pass, unloaded
     - 2.68%
     - 1.12%
   * - drc beyond stock
     - 16
     - 16
     - 0
   * - levels
     - fail
     - fail
     - pass
   * - setup WNS at SS (ps)
     - +40.5
     - +64.4
     - +100.5
   * - hold WNS at FF (ps)
     - +6.0
     - +12.7
     - +5.4

In the third run the top's registers arrive at 472 ps on average at SS, within
26.3 ps of one another, with 23.7 ps of slew at their clock pins at TT. The
block draws 608.8 mW on the workload, of which 601.8 mW in the six
partitions. The whole block holds 304,217 cells.

Runs on the restructured partition
----------------------------------

The partition's allocation loop was restructured for the crossing cap
(``alloc_restructure.rst``), so its views changed and the top was laid out
again. Run top-signoff-4 failed one item:

::

    FAIL  electrical   12 of 13 items passed, 346 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

At placement ``core_rst_n`` drove a buffer, which setup repair later
replaced and then took out, so the port reached the reset synchronizer and
the scan bypass gate directly. The top's global route stage now gives every
input but the clocks its buffer back after the repairs, in front of any load
that is not a buffer (one buffer, on ``core_rst_n``). Run top-signoff-5 on
that layout gave SIGNOFF PASS, with the partition's run part-signoff-4 under
its ``levels`` check.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-3
     - top-signoff-5
   * - setup WNS at SS (ps)
     - +100.5
     - +92.5
   * - hold WNS at FF (ps)
     - +5.4
     - +14.0
   * - IR drop, worst rail
     - 1.12%
     - 1.09%
   * - power on the workload (mW)
     - 608.8
     - 589.8
   * - mean clock arrival at the port registers, SS / TT / FF (ps)
     - 472 / 378 / 328
     - 476 / 380 / 330

Flat timing of both levels (``make top-flat``) gives +38.2 ps of setup at SS
and +4.5 ps of hold at FF, insertion up to 519 ps at SS and 43.8 ps of skew
over the die.
