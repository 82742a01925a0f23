Placement repair margin
=======================

After the chain fix the top missed by 17.4 ps at SS on the timeline's walk
counter, a ten-stage ripple carry left by synthesis, which judged the clock
loose:

::

    u_timeline_west.walk_count_q[9]$_DFFE_PP_/D   required 712.2  arrival 729.6  slack -17.4

Repair had stopped there, since further steps cost more area than they gained
by its own pricing. We now repair placement towards 15 ps of positive slack
at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before (ps)
     - WNS after (ps)
     - Cells before
     - Cells after
   * - ``tmux_top``
     - -17.4
     - +8.5
     - 13,944
     - 13,641
   * - ``tmux_part``
     - +23.0
     - +46.9
     - 55,286
     - 54,747

The RTL changed between these runs at both levels, so the cell counts do not
compare exactly. Hold at FF stays positive at both levels (+0.8 and +13.9 ps).
