Scan paths at the first top placement
=====================================

The first top placement missed by 237 ps, all on scan paths:

::

    u_part2/scan_en   slack -237.3   (scan_en, input delay 100 ps, ten buffers across the die)
    u_part5/scan_in[3]  slack -117.0
    scan_out[8]       slack  -91.9
    scan_out[29]      timed against core_clk, though chain 29 runs on apb_clk

The flow's own mode times function and shift together at the functional
period. Shift runs at 10 ns, and a port at the west edge cannot reach a
partition 600 um away in 779 ps. Chain 29 holds the APB flops, so its ports
belong to the APB clock.

Fix: in the flow's mode the shift enable and test mode get twelve core
periods for setup and keep their hold check; the scan ports get the same
outside shift; ``scan_in[29]`` and ``scan_out[29]`` are timed on ``apb_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS at SS (ps)
     - -237.3
     - +13.8
   * - TNS (ps)
     - -4,827
     - 0
