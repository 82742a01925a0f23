Scan chain order at the top
===========================

With the scan ports relaxed, the top met timing in the flow's mode but missed
by 75.5 ps in ``func``:

::

    u_pack.lane_q[0][57]$_DFF_P_/SI   required 702.8  arrival 778.3  slack -75.5

The scan input pins keep their setup check in ``func``, because the kit's scan
flops give it without a condition on the enable, and sign-off times them. The
chains were cut from the flops sorted by x, which at the top spans the west
strip, the centre channel and the east strip, so a chain hopped hundreds of
microns between neighbours.

Fix: the flops of each clock are ordered by a nearest-neighbour walk from the
scan ports, and the walk is cut into chains of equal length. The scan input
pins are no longer relaxed in the flow's mode, so repair sees them as
sign-off does.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS at SS, ``func`` (ps)
     - -75.5
     - -1.9
   * - Worst path
     - a chain hop
     - ``u_timeline_middle.walk_count_q[9]``
