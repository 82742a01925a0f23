Partition SRAM pin edges and the M5 straps
==========================================

The partition's second whole sign-off (``part-signoff-2``) passed, but the
DRC deck samples a fifth of a block's windows. The top's sign-off sampled
other windows and found 16 ``M4.S.2`` markers (minimum horizontal M4
spacing, 40 nm) inside the copies ``u_part0`` and ``u_part4``::

    fail rule/M4.S.2: 16 of 'Min. horizontal spacing between M4 : 40nm' at (369.17, 90.07) in tmux_top,
    (369.21, 90.07) in tmux_top, (163.14, 252.92) in tmux_top and 13 more; stock blocks have none

In partition coordinates they lie at x = 146.69 to 146.73 um, every
2.304 um up the pin edge of quad 2's west SRAM pair (mirrored, pin edge at
146.752 um). A core M5 strap (centre 146.64 um) straddled that edge, so the
SRAM grid's M4-M5 via on the SRAM's supply rails stood 36 nm from the signal
wires that end on the pins. The router does not space signal ends from the
grid's vias, and the other five pin edges had no strap within 0.6 um.

Fix: the floorplan moves each SRAM pair by whole steps of 0.432 um until no
M5 strap stands within 0.6 um of its pin edge, with the strap positions
taken from the same variables that the grid script uses. Quad 0's west pair
moved 0.432 um and quad 2's west pair 0.864 um. The signoff DRC deck, run on
8 x 87 um strips clipped around all six pin edges of the rebuilt partition,
found no ``M4.S.2`` marker (only markers made by the clip at the strip
borders). The whole sign-off of the rebuilt partition (``part-signoff-3``)
passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-signoff-2
     - part-signoff-3
   * - Setup WNS, SS (ps)
     - +29.0
     - +38.1
   * - Hold WNS, FF (ps)
     - +5.8
     - +11.3
   * - Cells placed
     - 64,053
     - 64,054
   * - Utilization
     - 62.5%
     - 62.5%
   * - IR drop
     - 0.56%
     - 0.44%
   * - Verdict
     - PASS (M4.S.2 missed by sampling)
     - PASS

The sampled DRC cannot prove the whole partition clean. The strips cover
every SRAM pin edge, where the fault was, and nothing else was checked in
full.
