Area recovery (release 1.2)
===========================

Release 1.1 (commit f3d8fa5, run signoff-clean-6) routed 62,840 instances
and 9,516 um\ :sup:`2` of cells a partition, against the locked goal of
9,200 um\ :sup:`2`, on a die of 29,183 um\ :sup:`2` against 28,500. Release
1.2 stitches the scan chains again after the clock tree, sets the hold
margins from a measured gap, and redraws the outline from the recovered
area. The RTL does not change.

The count
---------

``make hold-buffer-count`` (``scripts/count_hold_buffers.tcl``) lists the
hold buffers of a routed level, finds the stage that inserted each by
comparing the placed, clocked and globally routed databases, follows each
buffer chain to the pins it ends at, and classes the chain by its end. A
stitch is "within one leaf" when the launching and capturing flops share a
clock net, so a group behind a clock gate counts as a leaf of its own. On
release 1.1's routed partition:

.. code-block:: text

   hold_buffers tmux_part: 8460 buffers, 517.9 um2, 6622 chains; tree 2497 (170.1 um2), global route 5963 (347.8 um2)
   hold_buffers tmux_part class scan_leaf: 73 buffers, 4.3 um2, 73 chains; global route 73 (4.3 um2)
   hold_buffers tmux_part class scan_cross: 6060 buffers, 353.5 um2, 5211 chains; tree 1455 (85.0 um2), global route 4605 (268.5 um2)
   hold_buffers tmux_part class functional: 45 buffers, 2.9 um2, 28 chains; tree 15 (1.2 um2), global route 30 (1.7 um2)
   hold_buffers tmux_part class sram: 341 buffers, 20.3 um2, 339 chains; tree 108 (6.7 um2), global route 233 (13.6 um2)
   hold_buffers tmux_part class port: 1940 buffers, 136.9 um2, 970 chains; tree 919 (77.2 um2), global route 1021 (59.7 um2)

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um\ :sup:`2`)
     - Tree (5 ps margin)
     - Global route (15 ps margin)
   * - Scan stitch within one leaf
     - 73
     - 4.3
     - 0
     - 73
   * - Scan stitch across two leaves
     - 6,060
     - 353.5
     - 1,455
     - 4,605
   * - Functional
     - 45
     - 2.9
     - 15
     - 30
   * - SRAM inputs
     - 341
     - 20.3
     - 108
     - 233
   * - Ports (link_stub 1,547, lane_in 223, link_bx 152, others 18)
     - 1,940
     - 136.9
     - 919
     - 1,021
   * - Total (one chain ends at a stitch and an SRAM)
     - 8,460
     - 517.9
     - 2,497
     - 5,963

Placement repairs no hold, so no buffer dates from it. The top of release
1.1 held 226 hold buffers (13.2 um\ :sup:`2`): 142 on ports, 68 on
functional paths from the partitions' lane outputs, 16 on scan stitches.

The count confirms the plan's cause and corrects its figures. 6,133
buffers (358 um\ :sup:`2`) sit on stitches, not about 7,000, and nearly
all of them on stitches between two leaves. A stitch within one leaf is not
as tight as the plan assumed: the 5,571 unbuffered ones have at least
15.0 ps of hold at FF after extraction, and only 73 of 5,644 took a buffer.
Ports take more than the plan allowed, 1,940 buffers, because every link
and lane input meets hold against the mean clock arrival at the partition's
registers with no minimum delay outside. The specification's outline
section is derived from these measured figures, not the plan's estimates.

Gap between the router's estimate and extraction
------------------------------------------------

The same target times the hold slack of every buffered end and every
unbuffered scan input at FF, once on the global routes kept in the database
and once on the final extraction, in ``func`` and ``shift`` (equal at every
end). The gap is the estimate less extraction, so a positive gap is slack
that the estimate promised and extraction took back. "Near" ends are those
that the estimate put under 25 ps, within 10 ps of the 15 ps margin.

.. list-table::
   :header-rows: 1

   * - Class
     - Ends
     - Mean (ps)
     - 95th percentile (ps)
     - Worst (ps)
     - Worst at near ends (ps)
   * - Scan, one leaf, buffered
     - 73
     - 0.2
     - 0.7
     - 1.0
     - 0.4
   * - Scan, two leaves, buffered
     - 5,211
     - -0.7
     - 2.0
     - 5.6
     - 4.9
   * - Scan, one leaf, unbuffered
     - 5,571
     - 0.2
     - 1.9
     - 7.4
     - 2.2
   * - Scan, two leaves, unbuffered
     - 4,194
     - 0.0
     - 2.7
     - 12.3
     - 6.8
   * - Functional
     - 28
     - -0.7
     - 6.8
     - 9.2
     - -2.9
   * - SRAM inputs
     - 432
     - 2.9
     - 9.7
     - 20.8
     - 1.3
   * - Ports
     - 937
     - -1.5
     - 5.7
     - 18.6
     - 8.1

On the top the worst gap of any class was 7.7 ps (link inputs) and 2.2 ps on
scan stitches. We set the margins from these figures and no lower:

- Global route keeps 10 ps of hold in hand at the partition and the top,
  which covers the worst near-margin gap of every class (8.1 ps).
- SRAM inputs keep 15 ps. Their gap reached 20.8 ps at ends far from the
  margin, and their 95th percentile is 9.7 ps, so they keep release 1.1's
  margin, given as 5 ps of clock uncertainty at the SRAM clock pins during
  the repair.
- The repair after the clock tree keeps none. It works on the placement
  estimate, and the margin for extraction is kept where the estimate is
  closer.
