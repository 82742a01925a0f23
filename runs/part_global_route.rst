Partition global route layers
=============================

We routed the clocked partition globally on M2 to M6 with the platform's
stock reserve of a quarter of every layer. That left 12 tracks of overflow on
12 gcell edges, all horizontal: on M2, M4 and M6 in the lane band along the
channel edge (x 75 to 77 um and 172 to 174 um, y 14 to 22 um), where the lane
registers and the lane pins, one a track, share the rows. The tightest spot
otherwise was in quad 2's column between its SRAM pairs, at 110% of what the
detailed router can fill.

::

    violation type: Horizontal congestion
        comment: capacity:20 usage:21 congestion:1
        bbox = (172.7100, 14.2500) - (173.2800, 14.8200) on Layer -

We tried reserves per layer on the same database, one global route each
(about a second). Usage is over all tracks.

.. list-table::
   :header-rows: 1

   * - Reserve M2 / M3 / M4 / M5 / M6
     - Overflow (tracks)
     - M4 usage
     - WNS at SS (ps)
   * - 0.25 on all
     - 12
     - 41%
     - -15.1
   * - 0.50 / 0.30 / 0.15 / 0.15 / 0.15
     - 21
     - 37%
     - -19.2
   * - 0.35 / 0.25 / 0.15 / 0.25 / 0.10
     - 4 (M3, quad column)
     - 37%
     - -25.2
   * - 0.20 on all
     - 3 (M3, M5)
     - 40%
     - -14.1
   * - 0.30 / 0.10 / 0.20 / 0.10 / 0.15
     - 0
     - 40%
     - -22.3
   * - 0.25 / 0.05 / 0.15 / 0.05 / 0.10
     - 0
     - 37%
     - -22.8

The quad columns run short vertically and the lane band horizontally, so M3
and M5 give the most and M4 and M6 a little more than the stock quarter,
while M2 keeps the most for pin access. The stage uses 0.30, 0.10, 0.15, 0.10
and 0.10. On the placement of the current RTL the first route leaves one
gcell edge over its reserve by one track (with free tracks under it), and the
reroute after repair leaves none. Repair at global route took setup from
-17.1 ps to +18.2 ps and closed hold at SS and FF. Timing at global route was
judged before the first detailed route.
