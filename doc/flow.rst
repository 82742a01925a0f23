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
   * - ``part-groute``, ``part-route``
     - ``groute.odb``, ``route.odb``
     - global route and repair, detailed route
   * - ``part-final``, ``part-gds``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds``
     - fill, the partition's final views and its GDS
   * - ``part-views``
     - ``views/tmux_part.lef``, ``views/tmux_part_{SS,TT,FF}.lib``
     - the block's abstract and one timing view per corner, from the routed database
   * - ``part-checks``, ``part-equiv``
     - ``logs/check_*.log``, ``equiv/``
     - the partition's own checks of its targets, and its equivalence with the RTL
   * - ``part-enable-paths``
     - ``logs/enable_paths.log``
     - full SS reports of the paths into each SRAM clock gate's enable (``ENABLE_SPEF`` names other parasitics)
   * - ``hold-buffer-count``
     - ``build/hold/LEVEL/summary.txt``, ``hold_buffers.csv``, ``hold_ends.csv``
     - hold buffers of a routed level (``HOLD_LEVEL``, read from ``HOLD_BUILD``) by the endpoint class of their chain and by the stage that inserted them, and the hold slack at FF on the global-route estimate against extraction at every buffered end and unbuffered scan input
   * - ``top-synth`` to ``top-place``
     - ``build/tmux_top/...``
     - the same steps for the top
   * - ``top-cts``
     - ``cts.odb``
     - the top's trunk, trees below its own registers, padding, repair
   * - ``top-groute``, ``top-route``
     - ``groute.odb``, ``route.odb``
     - global route and repair, detailed route, fill
   * - ``top-final``, ``top-gds``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds``
     - the top's final views and its GDS with the partition's merged in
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

The partition is 192.24 x 148.23 um in R0 (549 rows of 3,560 sites). The
height is 6 nm off the M4 pitch, so a copy mirrored about x keeps its lane
pins on the top's M4 tracks when its origin lies 18 nm above a multiple of
48 nm. Releases 1.0 and 1.1 used 194.4 x 150.12 um.

- The links come in on the north edge, on M5, each link's 62 pins over its
  own quad, five tracks apart.
- ``lane_in`` is on the west edge and ``lane_out`` on the east edge, on M4,
  one pin a track from the channel edge up. ``lane_out`` lanes 3 to 8 stand
  level with ``lane_in`` lanes 0 to 5, so neighbours join by straight wires
  across the column channel.
- The clock pin is at the middle of the south (channel) edge, with the
  register bus to its west and the timeline levels, reset and scan ports to
  its east, on M5.
- The SRAM band runs from 28.08 to 112.56 um, above the lane pins. Each quad
  has bank A mirrored on the west and bank B in R0 on the east, each bank a
  pair stacked 0.48 um apart, so both pairs face the 30 um column between
  them, which holds the quad's allocator tables and walker. Neighbouring quads stand back to
  back. Rows stop 1.08 um from every SRAM.
- The grid has rails on M1 and M2 and straps every 5.4 um on M5 and M6; the
  supply pins are the M6 straps. The SRAM rails on M4 join the M5 straps.
- Spare cells, each with a tie cell of its own and untouched by repair, are
  placed for the crossing cap. An AO21, a NAND3 and an OR2 stand beside the
  driver of each head's truncate decision, and one more of each, four
  buffers and four inverters at the centre of each allocator.
- Setup repair at placement, after the clock tree and at global route times
  every path through a truncate decision with 150 ps taken off the period,
  and the constraint is lifted after each repair. The base thus keeps the
  room that the crossing cap needs, and reports and sign-off time the clock
  alone.
- Four scan chains follow a nearest-neighbour walk over the flops from the
  scan ports. They serve the placed database only and are stitched again
  after the clock tree.
- Every port that switches gets a buffer of its own. Those of the link and
  lane inputs are then made delay cells (``HB4xp67``), since each of these
  inputs needs about 35 ps of hold at FF, which hold repair otherwise built
  from two or three smaller cells behind a plain buffer.
- Setup repair at placement keeps 5 ps in hand. The tree and global route
  repair setup again on closer estimates, and the 15 ps that releases 1.0
  and 1.1 kept here upsized 20 to 40 um\ :sup:`2` of cells in trials.

Partition clock tree and routing
--------------------------------

Each SRAM's clock gate is placed beside its macro's clock pin, just outside
the pin edge, right after global placement (``place_macro_clock_gates`` in
``flow/clock.tcl``), and later placement steps only legalize it. The tree
builder then builds the partition's tree in SLVT buffers, with leaves of at
most 24 registers (``flow/tmux_part/cts.tcl``). The tree ends at each SRAM
gate's clock pin and balances the gate's delay and its short wire to the SRAM
against the registers, so the SRAM pins arrive among the registers and the
gate's clock pin one gate delay ahead of them. Release 1.0 instead kept the
SRAM pins off the clock net while the tree was built and gave each a leaf
buffer of its own afterwards.

Once the tree is built the four chains are stitched again leaf by leaf
(``restitch_scan_chains`` in ``flow/scan.tcl``). The flops of one leaf stay
together, walked from where the chain enters the leaf, and the leaves follow
a nearest-neighbour walk. Among the leaves within 2 um of the nearest, the
walk takes the nearest that the clock reaches no later, as timed at FF with
the early launch against the late capture and the common clock path counted
once. The walk is cut into four chains of equal length on the same ports.
Release 1.1 stitched only at placement, before the tree existed, and 6,060 of
its 8,460 hold buffers sat on stitches between two leaves
(runs/area_recovery.rst). Hold repair after the tree keeps no margin, since
global route keeps the margin for extraction on a closer estimate.

Global routing runs on M2 to M6 with the tree on M4 to M6
(``groute.tcl``). The reserves per layer come from the congestion map of the
clocked placement: 30% on M2 for pin access, 10% on the vertical M3 and M5,
which carry the quad columns' traffic between the SRAM pairs, and 15% and 10%
on M4 and M6 for the lane band along the channel edge. Repair at global route
fixes slew and load with a tenth of each limit in hand, then setup, then hold,
then slew and load once more, since hold repair puts its smallest buffers on
the SRAM data pins that serve both SRAMs of a stack. Hold keeps 10 ps in hand,
and 15 ps at the SRAM inputs. These margins come from the gap between the
global-route estimate and extraction at FF, measured by class on release
1.1's routed partition: at most 8.1 ps at the ends that the estimate put
near the margin (port inputs), under 7 ps on scan stitches, and up to
20.8 ps at SRAM inputs.

Detailed routing follows the global routes on the same layers
(``route.tcl``). The final stage fills every gap in the rows with plain
fillers of the neighbouring threshold, checks that every net is routed,
extracts the parasitics and writes the database, the DEF, the SPEF and a
netlist without fill or taps (``finish.tcl``). The GDS is the final DEF
streamed by KLayout with the platform's layer map and every LEF by its full
path, the cells as instances of the kit's layouts (``stream.py``). The kit
ships the SRAM as LEF and Liberty only, so its cell in the GDS is empty. The
LEF abstract and one Liberty view per corner are written from the routed
database on its extracted wires, one corner a session (``abstract.tcl``).

The two SRAMs of a stack stand 0.48 um apart. Abutted, the upper SRAM's
lowest read pin, 48 nm above its edge, could not be reached without breaking
spacing to the lower SRAM.

Top floorplan
-------------

The die is 645.408 x 322.704 um. The north row stands in R0 at y = 166.32 um
and the south row mirrored about x at y = 6.21 um, in columns at x = 16.416,
220.32 and 424.224 um. The column channels are 11.664 um and the centre
channel 11.88 um. The west strip is 16.4 um, the east strip 28.9 um, and the
strips along the link edges 8.2 um (north) and 6.2 um (south). Releases 1.0
and 1.1 used a die of 653.184 x 326.592 um.

- Each top link pin stands straight above (north row) or below (south row)
  its partition pin, on M5.
- ``out_data`` and ``out_valid`` run down the east edge on M4, six tracks
  apart, the north row's quads first.
- APB, marker, resets and scan ports are on the west edge on M4, and
  ``core_clk`` on the south edge at 4.8 um from the south-west corner.
- M7 straps every 5.4 um cross the die and land on the partitions' M6
  supply pins; the top's supply pins are these M7 straps. The drop check
  feeds a partition's current into the middle of each of its M6 pins, so a
  pair of M7 straps stands within about 2.6 um of each column's middle.
- The top's chains 24 to 28 hold the core-clock flops and chain 29 the APB
  flops, and no chain ends on a synchronizer's first stage. Like the
  partition's, they are stitched again leaf by leaf after the tree, clock by
  clock.

Top clock tree
--------------

The top's tree is built by hand above the partitions and by the tree builder
below the top's own registers (``flow/tmux_top/cts.tcl``). The script finds
the clock port, the six partition clock pins and the top's registers on the
clock port's net and lays the trunk out from their places.

- A root buffer stands at the clock port in the south-west corner. Two stages
  climb the west strip and four run east along the middle of the centre
  channel (y = 160.38 um) to the middle column.
- There the trunk splits into three arms of two stages, one for each column.
  The west and east arms run 204 um to their column. The middle arm runs
  102 um east and back, so that every arm has the same wire and cells.
- Each arm ends in one buffer that drives the clock pins of its column's
  north and south partitions, which face each other across the channel.
- Trunk cells are ``BUFx16f`` in SLVT, about 100 um apart. The trunk routes
  on M6 and M7, the nets into the partition pins on the signal layers.

The placer keeps the top's logic in the east strip (output and lane
registers, 2,077 flops) and in the centre channel between x = 150 and
375 um (APB slave, register bus master, marker, reset pipeline, 272 flops),
and none in the west strip. Each group has a root buffer fed from the trunk
and a tree of its own built by the tree builder. The APB clock gets its own
small tree from its west edge pin.

A partition's registers arrive at its pin's arrival plus the partition's own
insertion, which its timing view bounds by the clock tree paths of its clock
pin (up to 235.5 ps at SS). Most of its registers sit near the latest of these,
and only a few short branches make the earliest. Pad buffers go in ahead of
each group's root, one at a time, until the group's mean arrival lies within
half a stage of the partition pin's arrival plus the latest path. The
strips' registers therefore arrive with the partitions' registers, not at
their tap. Padding with the middle of the range left them 25 ps early and the
marker's registers 38 ps from the mean of the link registers at FF.

Top routing
-----------

Global routing runs on M2 to M7 with reserves of 30% on M2 and 10 to 15% above
(``flow/tmux_top/groute.tcl``). The partitions close M1 to M6 over themselves,
so only M7 crosses them; everything else runs in the channels and strips.
Repair at global route sizes and buffers the long nets over the partitions
and pads hold towards 10 ps, since extraction took at most 7.7 ps of hold at
FF from any class of end on release 1.1's top.
Detailed routing then runs on M1 to M7, and plain fillers of each threshold
fill every row (``route.tcl``). The final stage writes the database, the DEF
and a netlist without fill or taps before it extracts the parasitics
(``final.tcl``). The GDS is the final DEF streamed with the platform's layer
map and the layouts of the cells and of the partition as instances
(``stream.py``).

Whole-block checks
------------------

The top is signed off with the partition as its Liberty views, so it does not
see the partitions' registers. Our own scripts cover what that leaves out.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Fails when
   * - ``top-flat``
     - ``scripts/flat_timing.tcl``
     - setup or hold is negative with both levels' netlists linked and each
       partition's parasitics read at its instance, in ``func`` and ``shift``
       at SS and FF; any clock sink (register or SRAM clock pin) arrives after
       646 ps; sinks spread over 60 ps inside a partition or 120 ps over the
       die; a port register group (behind the link and marker inputs, ahead
       of the output) lies more than 30 ps from its mean
   * - ``top-checks``
     - ``scripts/check_floorplan.tcl``
     - the final layout breaks a floorplan target, channels over 12 um among
       them
   * - ``ci-top``
     - ``scripts/check_routed.tcl``
     - in either mode at SS or FF: an endpoint is unconstrained, a constraint
       matches nothing, a macro is loose, outside the die or on another, a
       supply pin is on no net, a net is not routed, the router finds a
       violation, or slack is negative, unless the open items list it
   * - ``top-equiv``
     - equivalence run in ``tools/``
     - the final netlist differs from the RTL, with the partitions as black
       boxes and scan held off

Arrivals in the flat run are the latest rising arrivals with the 5% late
derate, as the timer gives them. The fault tests under ``tests/`` plant a
partition clocked from an output register's leaf net, a channel widened by
0.7 um, and a routed copy with an unwired net, a loose supply pin, two
overlapping partitions, a constraint on a missing port and a clock that is too
fast, and each check is seen to fail on them. The top's constraints do not
limit clock slew, so no slew check of our own is needed beyond sign-off's.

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
     - 53,390
     - 15,054
     - 8.8%
     - 60%
     - +39.0
     - 0
     - +1.0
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

Routed partition
~~~~~~~~~~~~~~~~

The routed partition as the sign-off command judged it (``make part-signoff``,
SIGNOFF PASS), with its parasitics extracted afresh, 5% derates and the setup
uncertainty, and the project's own checks (``make part-checks``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS, ``func`` (ps)
     - +42.5
     - +169.0
   * - Setup TNS, ``func`` (ps)
     - 0
     - 0
   * - Hold WNS, ``func`` and ``shift`` (ps)
     - +35.6
     - +8.0
   * - Clock insertion to every register and SRAM (ps, limit 280)
     - 223.6
     - 148.0
   * - Clock skew over the same sinks (ps, limit 60)
     - 24.4
     - 17.2
   * - Router violations, DRC beyond stock blocks
     - 0, 0
     -
   * - Cells (without fill and taps)
     - 62,840
     -
   * - SLVT share (limit 28%)
     - 7.8%
     -
   * - Utilization, cells, taps and SRAMs over the core (target 63%)
     - 62.6%
     -

Global routing ends with no overflow, and timing after its repair was +12 ps
at SS, which detailed routing brought to +33 ps on the flow's own extraction.
Static IR drop is 0.52% (limit 1.5% for a partition) and power 61.1 mW, of
which 49.2 mW is the SRAMs with their added 3.5 mW each. These are the
figures of run signoff-clean-6 (commit ``f3d8fa5``), with each SRAM's clock
gated. Release 1.0 drew 97.1 mW, of which 85.0 mW in the SRAMs.
``doc/figures/tmux_part_route.png`` shows the routed partition: every cell,
the SRAM pairs and the routed clock tree, with signal wires hidden.

Routed top
~~~~~~~~~~

The routed top alone, timed with the partition's views from its routed
database and the top's extracted parasitics (``make ci-top``, in the CI run
of commit ``74d4c4b``, whose partition and top DEF equal those of
signoff-clean-6 byte for byte):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS, ``func`` (ps)
     - +95.0
     - +263.4
   * - Hold WNS, ``func`` and ``shift`` (ps)
     - +36.5
     - +11.4
   * - Router violations
     - 0
     -
   * - Cells (without fill and taps)
     - 15,879
     -

Global routing ends with no overflow.

The whole block, flat (``make top-flat`` in signoff-clean-6):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS, ``func`` (ps)
     - +32.7
     - +238.9
   * - Hold WNS, ``func`` and ``shift`` (ps)
     - +35.4
     - +8.9
   * - Latest clock arrival at any sink (ps, limit 646)
     - 508.5
     - 356.2
   * - Skew over the die (ps, limit 120)
     - 35.1
     - 37.8
   * - Skew inside a partition (ps, limit 60)
     - 25.65
     - 18.12
   * - Top registers (ps)
     - 473.4 to 498.1
     - 318.4 to 337.6
   * - Link and marker registers, furthest from their mean (ps, limit 30)
     - 11.0
     - 18.9
   * - Output registers, furthest from their mean (ps, limit 30)
     - 4.9
     - 5.0

``doc/figures/tmux_top_route.png`` shows the routed top: the partitions as
blocks, the trunk and the top's logic in the centre channel, and the output
registers and their wires in the east strip. The SRAM's timing view is
typical only, so every figure that includes the partitions is an estimate.

Crossing-cap ECO
----------------

The ECO revision is built beside the base, under ``build/eco/``, and never
writes the base's files. The RTL change is a patch applied to a copy of
``rtl/``, and the layout change is a script on the routed base
(``flow/tmux_part/eco.tcl``). The script finds each head's truncate
decision by function among the outputs of its kept module, since layout
repair renames the nets at the module's edge, and takes the count bits at the
head's count registers. It rewires the three spares beside the decision into
the compare and the join, and routes the touched nets again. No cell is added
or moved.

.. list-table::
   :header-rows: 1

   * - Target
     - Writes or checks
   * - ``eco-rtl``, ``eco-synth``, ``eco-design``
     - the patched RTL, its synthesized netlist and the revision's design description
   * - ``eco-part``, ``eco-gds``
     - ``build/eco/tmux_part/final.{odb,def,v,spef,gds}``
   * - ``eco-cells``
     - cells added or moved against the base, at most 300
   * - ``eco-equiv``
     - the changed netlist against the patched RTL
   * - ``eco-timing``
     - both modes at SS and FF, and the reserve left at each truncate decision
   * - ``part-cap-slack``
     - the base's reserve at each truncate decision, at least 150 ps at SS
   * - ``eco-bench``
     - the patched bench (the model with the cap and the ``cap`` run) on the patched RTL, and the ``cap`` run failing on the base RTL
   * - ``eco-views``, ``eco-top-gds``
     - the changed partition's LEF and Liberty views, and the frozen top streamed with the changed partition
   * - ``eco-part-signoff``, ``eco-top-signoff``
     - the sign-off command on both levels of the ECO revision, each with a ``[frozen]`` table against the base

On the routed base of release 1.1 (signoff-clean-6) the change is
equivalent to the patched RTL and metal only (48 cells rewired, 0 added or
moved), routes with no violation and meets timing in both modes at both
corners: setup +32.7 ps at SS, hold +9.0 ps at FF. The base keeps 197.2 ps at
the worst decision, and 124.8 ps is left there after the change. The run
record of the trial gives the first base's failure and the figures before
and after the restructuring.
