Layout flow
===========

Both levels are built by ``make flow`` from the RTL in ``rtl/`` and the
constraints in ``constraints/``. The partition goes first: synthesis,
floorplan, placement, clock tree and its timing views. The top then takes the
partition as a hardened block through the same steps. The tools and their
command lines are listed in the README of the tools folder; the layout
scripts under ``flow/`` use OpenROAD's commands only.

Stages
------

Each stage is a Tcl script of its level, ``flow/LEVEL/STAGE.tcl``, which
reads the database of the stage before it and writes its own under
``build/LEVEL/``. A stamp file beside each database holds the digest of the
stage's inputs (scripts, constraints, the database it reads), and make redoes a
stage only when that digest changes. A failed stage leaves the database of the
stage before it, from which it is run again.

.. list-table::
   :header-rows: 1

   * - Target
     - Writes
     - Steps
   * - ``part-synth``
     - ``build/tmux_part/synth/tmux_part.v``
     - synthesis at the slow corner, flops mapped to ``DFFHQN``
   * - ``part-floorplan``
     - ``floorplan.odb``
     - outline, pins, SRAMs, rows and taps, power grid, scan flops swapped in
   * - ``part-place``
     - ``place.odb``, ``place.def``, ``place.v``
     - timing-driven placement, scan chains, spare cells, port buffers, repair
   * - ``part-cts``
     - ``cts.odb``
     - clock tree, setup and hold repair at the slow and fast corners
   * - ``part-views``
     - ``views/tmux_part.lef``, ``views/tmux_part_{SS,TT,FF}.lib``
     - the block's abstract and one timing view per corner
   * - ``top-synth`` to ``top-place``
     - ``build/tmux_top/...``
     - the same steps for the top
   * - ``part-modes``, ``top-modes``
     - ``reports/place.MODE.CORNER.rpt``
     - setup and hold of the placed level in ``func`` and ``shift`` at SS and FF

Every stage writes ``reports/STAGE.summary.rpt`` (cells, flops, cell area,
SLVT share, WNS and TNS), a timing report and, after placement, a density map
in 10 um bins.

Modes
-----

The constraints hold two sign-off modes, ``func`` and ``shift``, chosen by
``SIGNOFF_MODE``. Without it they give the flow's own mode: the functional
clocks with ``scan_en`` and ``scan_mode`` free, so that the shift paths get
their hold repair in the same session as the functional paths. In that mode
the shift controls have twelve core periods for setup, since shift runs at
10 ns.

Partition floorplan
-------------------

The partition is 194.4 x 150.12 um in R0. The height is 24 nm off the M4
pitch, so a copy mirrored about x keeps its lane pins on the top's M4 tracks
when its origin lies on a multiple of 48 nm.

- The links come in on the north edge, on M5, each link's 62 pins over its
  own quad, five tracks apart.
- ``lane_in`` is on the west edge and ``lane_out`` on the east edge, on M4,
  one pin a track from the channel edge up. ``lane_out`` lanes 3 to 8 stand
  level with ``lane_in`` lanes 0 to 5, so neighbours join by straight wires
  across the column channel.
- The clock pin is at the middle of the south (channel) edge, with the
  register bus to its west and the timeline levels, reset and scan ports to
  its east, on M5.
- The SRAM band runs from 28.08 to 112.08 um, above the lane pins. Each quad
  has bank A mirrored on the west and bank B in R0 on the east, each bank a
  stacked pair, so both pairs face the 30 um column between them, which holds
  the quad's allocator tables and walker. Neighbouring quads stand back to
  back. Rows stop 1.08 um from every SRAM.
- The grid has rails on M1 and M2 and straps every 5.4 um on M5 and M6; the
  supply pins are the M6 straps. The SRAM rails on M4 join the M5 straps.
- Spare cells (four OA21, two OR4, two NOR4, four buffers, four inverters,
  each with a tie cell of its own) stand at the centre of each allocator,
  untouched by repair.
- Four scan chains follow a nearest-neighbour walk over the flops from the
  scan ports.

Placed, the cells, taps and SRAMs fill 60% of the core and 62% after the clock
tree. No 10 um row band exceeds 52% after placement; the fullest bin is 67%,
at the east end of the lane pins.

Top floorplan
-------------

The die is 653.184 x 326.592 um. The north row stands in R0 at y = 168.48 um
and the south row mirrored about x at y = 6.48 um, in columns at x = 16.416,
222.48 and 428.544 um. The column channels are 11.664 um and the centre
channel 11.88 um. The west strip is 16.4 um, the east strip 30.2 um, and the
strips along the link edges 8.0 um (north) and 6.5 um (south).

- Each top link pin stands straight above (north row) or below (south row)
  its partition pin, on M5.
- ``out_data`` and ``out_valid`` run down the east edge on M4, six tracks
  apart, the north row's quads first.
- APB, marker, resets and scan ports are on the west edge on M4, and
  ``core_clk`` on the south edge at 4.8 um from the south-west corner.
- M7 straps every 10.8 um cross the die and land on the partitions' M6
  supply pins; the top's supply pins are these M7 straps.
- The top's chains 24 to 28 hold the core-clock flops and chain 29 the APB
  flops, and no chain ends on a synchronizer's first stage.

Partition port budgets
----------------------

The budgets count from the mean clock arrival at the registers, as at the top.
A path that crosses the partition edge has the period less the setup
uncertainty, 779.4 - 20 = 759.4 ps, to share between the two sides.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input (max, min)
     - Output (max, min)
     - Left inside the partition
   * - ``link_*``
     - 380, 0
     -
     - 379 ps
   * - ``lane_in``, ``lane_out``
     - 430, 0
     - 430, 0
     - 329 ps each way
   * - ``tl_*``, ``reg_*``, ``rst``
     - 450, 0
     - ``reg_rdata`` 450, 0
     - 309 ps
   * - ``scan_*``
     - 450, 0 (4,000 in shift)
     - 450, 0 (4,000 in shift)
     -

- Links. The top's link budget is 340 ps, and a top port reaches the
  partition pin through one port buffer and at most 8 um of strip, which we
  allow 40 ps.
- Lanes. A lane runs from a register of one partition to a register of its
  east neighbour. Each side keeps 329 ps, and the 100 ps left covers the
  12 um of channel and the skew between the two partitions' lane registers.
- Timeline levels, register bus and reset. These come straight from top
  registers: the timeline copies in the centre channel and the register bus
  master in the west strip. The farthest partition pin lies about 620 um from
  that master, which 450 ps covers with buffers on M5 and M6. Inside, each of
  these inputs goes to a register, which needs far less than the 309 ps left.

All cell views of the partition are written without the 5% derate, which the
top puts on the block as a whole; the SRAM's extra 5% stays inside.

Results
-------

Placement with ideal clocks at SS (0.63 V, 100 C), scan flops, clock gates,
5% derates and the setup uncertainty in. The partition's views behind the
top's figures rest on the partition's clocked database, not its routed one,
and the SRAM has a typical view only, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Scan flops
     - SLVT
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
   * - ``tmux_part``
     - 54,747
     - 14,496
     - 9.8%
     - 60%
     - +46.9
     - 0
     - +0.8
   * - ``tmux_top``
     - 13,641
     - 2,425
     - 0.3%
     - 83% (with the partitions)
     - +8.5
     - 0
     - +13.9

The pictures ``doc/figures/tmux_part_place.png`` and
``doc/figures/tmux_top_place.png`` show the placement density in 5 um bins.
The clock tree of the top, routing and the ECO are not built yet.
