Top clock trunk and strip padding
=================================

The first clock tree of the top is the hand-built trunk of the specification:
a root buffer at the clock port in the south-west corner, two stages up the
west strip, four along the centre channel to the middle column, and three arms
of two stages each. The middle arm runs 103 um east and back, so that all
three arms are 206 um long. Each arm ends in one buffer that drives the clock
pins of its column's two partitions. Every trunk cell is a ``BUFx16f`` in SLVT.

The placer had put the APB slave, the register bus master, the marker check
and the reset pipeline in the centre channel between x = 150 and 375 um, not
in the west strip, so the top's registers form two groups: 2,077 in the east
strip and 272 in the channel. Each group has a root buffer on the trunk and a
tree of its own below it, and pad buffers ahead of the root bring its mean
arrival to the partitions' pin arrival plus the middle of the partition's own
insertion (238 ps at SS, from its timing view).

::

    clock: u_part0 at 275.6 ps ... u_part4 at 278.4 ps
    clock: channel registers 272, 500.8 to 509.1 ps, mean 505.2 ps
    clock: east registers 2077, 500.2 to 512.6 ps, mean 506.6 ps

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Placement estimate
     - Extracted
   * - Trunk to the partition pins (ps)
     - 306 to 311
     - 276 to 278
   * - Channel group mean (ps)
     - 542
     - 505
   * - East group mean (ps)
     - 549
     - 507
   * - Pad buffers (east, channel)
     - 5, 8
     - 5, 8

The estimate prices clock wires on M5, which has more resistance than the
M6 and M7 that the trunk uses, so the extracted trunk is 30 ps faster and
the groups arrive 9 ps ahead of their target. The flat timing of the whole
block then put the top's registers at 469 to 488 ps and the partitions' at
474 to 542 ps at SS, 72.5 ps over the die against the limit of 120 ps.
These flat figures rest on the partition's routed database of the time, not
its final one.
