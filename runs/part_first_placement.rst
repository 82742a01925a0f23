First placement of the partition
================================

The first complete partition RTL went through synthesis, floorplan and placement
at the planned outline of 194.4 x 150.12 um.

Synthesis gave 44,365 cells and 14,284 registers, 14,908 um\ :sup:`2` with
the SRAMs. Its own estimate missed the clock by 227 to 360 ps on two groups
of paths:

::

    g_quad[2].u_walker.walk_bank  -> sent_total[7]     slack -227  (walk_bank drives 210 pins)
    u_ctl.open_q[0]               -> g_row[15].truncations[2]  slack -227  (an enable on 157 pins)

Placement repair (sizing, buffering of both fan-outs, threshold swaps) closed
both, so the outline stands. The SLVT share stayed under the 28% limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis estimate
     - Placed
     - After the clock tree
   * - WNS at SS (ps)
     - -304
     - +12.7
     - +0.7 (later RTL)
   * - Cells
     - 44,365
     - 51,662
     - 58,250
   * - Utilization
     -
     - 59%
     - 62%
   * - SLVT
     - 10%
     - 22.4%
     - 8.0%

Placed, no 10 um row band is over 56%, so the 65% band limit holds with the
growth still to come from routing. The clock tree reached 209 to 226 ps of
insertion with 16 ps of skew in the tree (53 ps by the timer with derates)
and took 2,564 hold buffers over the slow and fast corners.

A trial global route of the clocked partition on M2 to M6 used 30% of the
tracks (M4 41%, the fullest) and ended with 12 tracks of overflow on 12 gcell
edges, so the SRAM columns and the lane pins, one a track, leave the block
routable.

Not checked: detailed routing, and hold at the fast corner after extraction.
