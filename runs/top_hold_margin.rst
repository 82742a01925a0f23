Hold margin of the top at the fast corner
=========================================

With a hold margin of 5 ps at global route, the extracted top met hold at FF
by 0.1 ps, on the link inputs at the partitions' pins:

::

    u_part1/link_stub[60] (tmux_part)     296.2  296.4    0.1 (MET)
    u_part1/link_stub[23] (tmux_part)     295.9  296.3    0.4 (MET)

The link inputs have no minimum input delay, and the partition's view puts
80.9 ps of hold at its pins. Extraction took about 5 ps from the estimate.
We now repair hold at global route towards 15 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin 5 ps
     - Margin 15 ps
   * - Hold WNS at FF (ps)
     - +0.1
     - +6.4
   * - Hold WNS at SS (ps)
     - +22.1
     - +22.0
   * - Setup WNS at SS (ps)
     - +82.5
     - +82.6
   * - Cells
     - 17,087
     - 19,706

The 2,600 added cells are delay buffers on the link inputs in the strips at
the north and south edges, which are otherwise nearly empty.
