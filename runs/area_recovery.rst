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

Attempts
--------

Each attempt ran the partition from its first changed stage to the final
database in the working build, and the project's utilization check judged
it. The flow gives the same layout at any thread count, but a small change
anywhere before hold repair moves the cell area by 30 to 70 um\ :sup:`2`,
so each fix was judged by its own trial against the attempt before it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Cells (um\ :sup:`2`)
     - Utilization
     - Outcome
   * - area-1
     - restitch after the tree (reach 10 um), outline 191.646 x 148.23 um, margins as release 1.1
     - about 2,600
     - 9,187
     - 63.3%
     - over 63%; the stitch buffers are gone (44 left), the ports' 2,044 remain
   * - area-2
     - global-route hold margin 15 to 10 ps
     - 2,551
     - 9,184
     - 63.2%
     - over; only 37 fewer buffers, since few ends lay between 10 and 15 ps
   * - area-3
     - tree hold margin 5 to 0 ps
     -
     - 9,149
     - 63.1%
     - over
   * - area-4
     - width 191.646 to 192.24 um (on area-2)
     -
     - 9,185
     - 63.0% (17,719 of 28,129)
     - passes by 2 um\ :sup:`2`, no margin
   * - area-5
     - area-3 and area-4 together
     -
     - 9,189
     - 63.0% (17,723)
     - over by 2 um\ :sup:`2`
   * - area-6
     - power recovery after setup repair at global route
     -
     - 9,189
     - 63.0%
     - no cell changed; dropped
   * - area-7
     - placement setup margin 15 to 5 ps (on area-5)
     -
     - 9,148
     -
     - 41 um\ :sup:`2` less
   * - area-8
     - restitch reach 10 to 2 um (on area-5)
     -
     - 9,152
     -
     - 37 um\ :sup:`2` less; upsized flops 588 to 490
   * - area-9
     - area-7 and area-8 together
     -
     - 9,129
     - 62.8%
     - passes
   * - area-10
     - SRAM inputs keep 15 ps at global route (on area-9)
     - 2,769
     - 9,139
     - 62.8%
     - flat hold at FF 4.5 to 7.3 ps; taken
   * - signoff-clean-7
     - whole sign-off at 2b9a737 (area-10)
     -
     - 9,139
     -
     - stopped: the working build's sign-off found ``scan_out[0]`` and ``[1]`` without a port buffer
   * - area-11
     - restitch keeps port buffers that repair made delay cells
     -
     - 9,211
     - 63.1%
     - over; the changed netlist moved the area by 72 um\ :sup:`2`
   * - area-12
     - hold repair without HB1 and HB2 cells
     - 2,360
     - 9,199
     -
     - 12 um\ :sup:`2` less; dropped
   * - area-13
     - no hold repair after the tree
     -
     - 9,176
     -
     - 35 um\ :sup:`2` less; not taken, since area-14 gives more
   * - area-14
     - link and lane port buffers as delay cells (HB4xp67)
     - 1,668
     - 9,114
     - 62.7% (17,648)
     - port hold buffers 2,063 to 840; taken, run in signoff-clean-8

In area-1 the flops that repair upsized rose from 329 (release 1.1) to 588.
The restitch walk then took any leaf within 10 um of the nearest, and the
longer stitches loaded flop outputs on functional paths. With a reach of
2 um and 5 ps of setup in hand at placement 410 remained upsized, and 281
in area-14.

Before and after
----------------

Release 1.1 is signoff-clean-6 (commit f3d8fa5). The partition of release
1.2 is that of signoff-clean-8 (commit a48a233) and signoff-clean-9, whose
``tmux_part`` sign-offs passed with equal figures. The top of
release 1.2 is that of signoff-clean-9 (commit c0b2981), whose ``tmux_top``
sign-off passed. Setup is the worst at SS and hold the worst at FF, both
in ``func`` (``shift`` has the same hold).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, release 1.1
     - Partition, release 1.2
     - Top, release 1.1
     - Top, release 1.2
   * - Hold buffers
     - 8,460 (517.9 um\ :sup:`2`)
     - 1,668 (99.8 um\ :sup:`2`)
     - 226 (13.2 um\ :sup:`2`)
     - 786 (46.2 um\ :sup:`2`)
   * - of which on scan stitches, one leaf and two
     - 73 and 6,060
     - 14 and 156
     - 8 and 8
     - 5 and 0
   * - of which on ports, SRAM inputs, functional paths
     - 1,940, 341, 45
     - 840, 531, 122
     - 142, none, 68
     - 657, none, 124
   * - Placed instances
     - 62,840
     - 55,941
     - 15,879
     - 16,760
   * - Cell area (um\ :sup:`2`)
     - 9,516
     - 9,114
     - 1,787
     - 1,850
   * - Die and core (um\ :sup:`2`)
     - 29,183 and 28,812
     - 28,496 and 28,129
     - 213,325 and 212,162
     - 208,276 and 207,197
   * - Utilization
     - 62.6%
     - 62.7%
     -
     -
   * - Wire length (um)
     - 500,982
     - 508,205
     - 244,048
     - 246,191
   * - Power on the workload (mW)
     - 61.1
     - 60.9
     - 373.7
     - 372.9
   * - Setup at SS, hold at FF (ps)
     - +42.5, +8.0
     - +33.9, +6.0
     - +92.6, +11.7
     - +84.0, +10.3
   * - Hold at SS (ps)
     - +35.6
     - +28.7
     - +34.9
     - +24.0
   * - SLVT share
     - 7.8%
     - 9.4%
     - 4.3%
     - 5.7%
   * - IR drop, worst rail
     - 0.52%
     - 0.62%
     - 0.68%
     - 0.85%

The partition's hold buffers fall by 6,792, most of them on stitches
between two leaves as the count said. The cell area falls by 402
um\ :sup:`2`: the hold buffers take 418 um\ :sup:`2` less, and the delay
cells at the ports about 24 um\ :sup:`2` more than plain buffers. The top gains 560 hold buffers on the link inputs into
the partitions: the partitions now keep less hold in hand at their own
inputs, so the top pads the paths from its ports to theirs. The top's die is
not bound by its cells, so that costs nothing. Setup is 8.6 ps tighter in
the partition at SS, since placement now keeps 5 ps in hand where it kept
15, and hold 2.0 ps tighter at FF, since global route keeps 10 ps where it
kept 15.

The top's IR drop rises from 0.68% (4.79 mV) to 0.85% (5.94 mV), still
within its 1.5%, while the partitions draw the same power. The top's M7
straps keep their 5.4 um pitch and offset, so they now stand up to 2.6 um
from each column's middle where they stood within 2 um. We have not traced
whether that is the cause.

Release 1.2's die insertion is 527.7 ps at SS in flat timing (508.5 ps in
release 1.1), and the mean clock arrival at the port registers 482.7 ps in
the top's sign-off (454.7 ps). The partition's tree reaches its last
register at 245.1 ps (223.6 ps), and the top pads its own registers to the
partitions, so the port registers move 28 ps later. The limit of 646 ps
still holds with 118 ps to spare.

Pictures
--------

``doc/figures/tmux_part_route.png`` and ``doc/figures/tmux_top_route.png``
were drawn again from the working build at commit a48a233 (partition,
byte-identical DEF to signoff-clean-8) and c0b2981 (top), with the place
pictures beside them.
