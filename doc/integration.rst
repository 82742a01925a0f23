Kittentails-TMUX integration notes
==================================

Kittentails-TMUX (``tmux_top``) is one hard block of the tracker back-end
aggregator ASIC. It takes stubs from the 72 front-end link deserializers and
sends one packet per period slice to the links to the track-finding boards.
It contains six copies of the hardened partition ``tmux_part``. The block is
645.4 x 322.7 um in ASAP7, with its supply pins on M7 and its signals on the
die edges given below.

These notes say what the chip must provide around the block. The ports,
registers and cycle rules are in the *Kittentails-TMUX interface*, and the
design with its budgets in the *Kittentails-TMUX specification*.

Revisions
---------

Two revisions are delivered, each with its full set of views.

.. list-table::
   :header-rows: 1

   * - Revision
     - Behaviour
     - Use
   * - Base
     - a bank truncates only when full (512 entries)
     - the revision to integrate until the cap is approved
   * - ECO
     - also truncates a crossing beyond 160 entries of a quad bank in one period, counted like bank-full truncations
     - once the track-finder firmware group approves the cap

The cap awaits the track-finder firmware group's approval, so the base
revision is the one to integrate now. The ECO revision is chosen by taking the
views of its hand-off folder in place of the base's; nothing in the chip
changes with it.

The two revisions have the same ports, pins, floorplan, clock tree, SRAMs,
power grid and top layout. The ECO rewires 48 cells inside each partition
and adds, moves and resizes none (the limit is 300), so one replaces the
other without any change outside the block. Each revision's views carry its
own timing. At the block's ports the two differ by less than 0.01 ps, since
the change lies inside the allocation loop.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins
   * - North
     - links 0 to 35 (``link_valid``, ``link_stub``, ``link_bx``), each over the partition that serves it
     - M5
     - 2,232
   * - South
     - links 36 to 71
     - M5
     - 2,232
   * - East
     - ``out_valid``, ``out_data``
     - M4
     - 1,025
   * - West
     - APB, ``apb_clk``, ``apb_rst_n``, ``mark_valid``, ``mark_bx``, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - M4
     - 153
   * - South edge, 4.8 um from the southwest corner
     - ``core_clk``
     - M5
     - 1
   * - Over the die
     - ``VDD``, ``VSS``
     - M7 straps
     - 2

Release 1.2 changes the outline and moves pins. The die shrinks from
653.184 x 326.592 um to 645.408 x 322.704 um. Each link pin still stands
over its partition pin, but the partitions are 192.24 um wide (was 194.4)
in columns at x = 16.416, 220.32 and 424.224 um, so the link pins move west
by 0.096 to 6.384 um, and the north edge with its pins comes down by
3.888 um. The output pins keep their order and spacing from 8 um below the
north-east corner, so they move down by 3.888 um with the east edge 7.776 um
further west. The west pins stay centred on the west edge and move down by
1.92 um. ``core_clk`` stays 4.8 um from the south-west corner. The exact
positions are in the top's LEF of the hand-off.

The block should sit with its west edge towards the PLL, the APB master and
the timing system, so that ``core_clk`` enters at the southwest corner. The
deserializers may sit across the die, since the link budget allows for that
(see `Port timing`_).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift``
     - What the block assumes
   * - ``core_clk``
     - PLL, at the southwest corner
     - 1.283 GHz (779.4 ps)
     - 100 MHz
     - jitter and mismatch within 20 ps for setup and 10 ps for hold
   * - ``apb_clk``
     - APB master
     - 100 MHz
     - 100 MHz
     - asynchronous to ``core_clk``, setup uncertainty up to 300 ps

The block contains its clock trees. The insertion delay of ``core_clk`` is
at most 646 ps to every sink, and the link input and output registers sit
about 600 ps after the ``core_clk`` port in the plan. The signed-off layout
(run signoff-clean-6, with flat timing for the spread) gives these mean
arrivals at the port registers, from the ``core_clk`` port:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean clock arrival at the port registers
     - Furthest port register from the mean
   * - SS, 0.63 V, 100 C
     - 455 ps
     - 11 ps
   * - TT
     - 364 ps
     -
   * - FF
     - 317 ps
     - 19 ps

These means are 21, 16 and 13 ps earlier than in release 1.0 (476, 380 and
330 ps). They moved when the partitions' trees were built through the SRAM
clock gates and the top was laid out again on the new partition views.

The narrower outline of the area recovery and the top laid out again for
the APB reset repair move these means later. The sign-off of the top in run
signoff-clean-10 gives 487.5 ps at SS, 388.4 ps at TT and 336.8 ps at FF,
32, 24 and 20 ps later than release 1.1. The partitions' trees end about
20 ps later in the narrower outline, and the top pads its own registers to
match them.

The deserializers' and the receivers' clocks must follow these figures at
each corner. A deserializer's clock may be at most 20 ps late and 10 ps early
against them, and a receiver's at most 20 ps early and 10 ps late, jitter
included, because the port budgets already hold those margins as the setup
and hold uncertainty.

Port timing
-----------

The ``core_clk`` port budgets count from the mean clock arrival at the
block's port registers, not from the ``core_clk`` port. The budgets and the
tolerances are listed in the *Kittentails-TMUX specification*, section Port
timing. The integration must provide the following.

- The deserializers that drive ``link_*`` and the timing system that drives
  ``mark_*`` launch with a clock at the block's port register latency, and
  their path to the block's pins fits the input budget.
- The receivers of ``out_valid`` and ``out_data`` capture with a clock at the
  same latency, and their path from the block's pins fits the output budget.
- The difference between those clocks and the stated latency, jitter
  included, stays within the tolerance given under `Clocks`_, at each corner.
- APB signals meet the APB budgets against ``apb_clk``.

Timing at the slow corner is SS, 0.63 V, 100 C for setup and hold, and at the
fast corner FF, 0.77 V, 25 C for hold. Paths through the SRAMs rest on the
kit's typical-only SRAM view, derated by 10%, so their figures are estimates.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and synchronized inside.
``core_rst_n`` may change at any time. ``apb_rst_n`` may rise at any time,
but must fall with the input timing of the other APB signals. They need no
order between them and may be asserted alone or together, with both clocks
running. In functional use
``scan_mode`` and ``scan_en`` are held at 0.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 128 ``core_clk`` cycles and 8 ``apb_clk`` cycles, whichever is longer
   * - ``apb_rst_n``
     - 8 ``apb_clk`` cycles and 16 ``core_clk`` cycles, whichever is longer

The core reset's length covers the round trip of its indication to the APB
side and back, and the APB reset's covers the same for the core side. The
*Kittentails-TMUX interface*, section Resets, gives what each reset clears.

A typical start is as follows.

1. Start both clocks and hold both resets for at least their minimum length.
2. Release the resets in any order.
3. Send crossing markers in the first cycle of each crossing. The block takes
   link and marker inputs from the sixth rising edge of ``core_clk``,
   counting the first edge that samples ``core_rst_n`` high as the first.
   The first good marker then locks its timeline.
4. Stubs are taken once the timeline is locked and their bank window is
   open. A lock on a crossing-0 marker takes that slice, and any other lock
   starts with the next slice. Stubs before that are counted as late.

A core reset alone makes ``out_valid`` 0 from the seventh edge, counting the
first edge that samples ``core_rst_n`` low as the first. It drops the slice
in progress and unlocks the timeline. The markers must then lock it again. An
APB access that ends while the APB side sees the core in reset returns
``pslverr``, and software should repeat it.

An APB reset alone leaves the core running. ``apb_rst_n`` must fall with the
timing of the other APB inputs, because the slave samples the fall directly,
and it may rise at any time. From the first ``apb_clk`` edge that samples it
low, the slave starts and ends no access, and its outputs are 0. Accesses
that start during the reset wait and are carried out once it is over. A
write that was in progress and that the master holds ends with ``pslverr``
after the reset and is not sent again, so software should read it back. A
held read is sent again and returns its own answer.

The outputs are forced to 0 by gates after their registers, so
``apb_rst_n`` has a combinational path to ``apb_pready``, ``apb_pslverr``
and ``apb_prdata``. It is timed with the APB input and output delays of
4 ns each, and on the current layouts it has 1.36 ns of slack at SS in
``func``, where the worst output (``apb_prdata[11]``) takes 342 ps through
the block.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Where
     - Clock
     - Length
   * - 0 to 23
     - partition p holds chains 4p to 4p + 3
     - ``core_clk``
     - 3,763 or 3,764 flops
   * - 24 to 28
     - top, core domain
     - ``core_clk``
     - 469 or 470 flops
   * - 29
     - top, APB domain
     - ``apb_clk``
     - 76 flops

Shift runs both clocks at 100 MHz with ``scan_en`` and ``scan_mode`` at 1.
``scan_mode`` bypasses the reset synchronizers and must stay 1 through a
whole test. While ``scan_en`` is 1 all clock gates pass the clock. The
kit's scan flop has an inverting output only, so a chain can invert between
cells, and the test program takes each chain's polarity and length from the
stitched netlist.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M7
straps over the whole die. The static IR drop inside the block is held to 3%
of the supply on each rail, counted from its M7 pins, 1.5% in the top grid
and 1.5% inside the partitions. The drop of the chip's grid above M7 comes on
top of that and belongs to the chip's budget. The block's IR analysis counts
each SRAM at 3.5 mW above its Liberty power.

.. list-table::
   :header-rows: 1

   * - Level
     - Power, bench workload at TT
     - Static IR drop, worst rail
     - Share of the 3%
   * - ``tmux_part``, each of six
     - 61.1 mW, of which 49.2 mW in its 12 SRAMs
     - 0.52%
     - 1.5%
   * - ``tmux_top``, the whole block
     - 373.7 mW, of which 366.5 mW in the partitions
     - 0.68%, with each partition loaded at its own power
     - 1.5%

The figures come from the sign-off runs of signoff-clean-6, the clean run
of both revisions for release 1.1, in which each SRAM's clock is gated on
its own accesses. Release 1.0 drew 97.1 mW a partition and 589.8 mW over
the block. The change adds no port and moves no pin, and the views keep
their pins, so only the power, the figures above and each view's timing
change for integration. The ECO revision differs by less than 0.01 mW a
partition. The SRAM power rests on the kit's typical-only SRAM view, so it
is an estimate.

Views
-----

``make handoff`` writes one folder for each revision, ``build/handoff/base`` and
``build/handoff/eco``, from the routed databases. Each folder holds the same set
of views for ``tmux_top`` and for the hardened partition ``tmux_part``, and
``build/handoff/manifest.txt`` lists every file with its size, SHA-256, the make
target that built it and the run (the stage log that wrote it and that log's
date, or the commit of a committed file). No view is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Make target
     - Written from
   * - GDS
     - ``tmux_top.gds``, ``tmux_part.gds``
     - ``top-gds``, ``part-gds`` (ECO: ``eco-top-gds``, ``eco-gds``)
     - the final DEF, with the cells' and the partition's layouts merged in; the SRAM cell is empty, since the kit ships the SRAM as LEF and Liberty only
   * - DEF, database, netlist
     - ``LEVEL.def``, ``LEVEL.odb``, ``LEVEL.v``
     - ``top-final``, ``part-final`` (ECO partition: ``eco-part``)
     - the final stage; the netlist has scan stitched and no fill or tap cells
   * - SPEF
     - ``LEVEL.SS.spef``, ``LEVEL.FF.spef``
     - as the database
     - the final stage's extraction
   * - LEF
     - ``tmux_top.lef``, ``tmux_part.lef``
     - ``top-views``, ``part-views`` (ECO: ``eco-top-views``, ``eco-views``)
     - the routed database; pins by edge and layer as placed, every layer in use
       closed (``tmux_top`` M1 to M7, ``tmux_part`` M1 to M6)
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - as the LEF
     - the routed database on its extracted wires, one corner a session
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - ``handoff-sdc``
     - the signed-off constraints, resolved by the timer on the routed level (see `Constraints`_)
   * - Checks
     - ``boundary.txt``, ``sdc_readback.txt``
     - ``top-boundary`` (ECO: ``eco-top-boundary``), ``handoff-sdc``
     - see below

The base folder also holds the cycle-match record (``cycle_match.rst`` and
``cycle_match.txt``, the summary that ``make cycle-match`` writes), and the ECO
folder the ECO cell count of the partition (``eco_cells.txt``, from ``make
eco-cells``): 48 cells rewired, none added, moved or resized.

The ECO revision's top is the base's frozen layout. Its DEF, database, netlist,
parasitics and LEF are the base's. Its GDS holds the changed partition, and its
Liberty views are written with the changed partition's views, since the timing
inside the partition changed.

Timing views
~~~~~~~~~~~~

Each Liberty view is written with one corner loaded, because a view written
with several corners loaded gets the slow corner's clock-to-output at the fast
corner and hides hold failures. The top's views time the partitions by the
partition's view of the same corner. Both levels' views are written without a
driving cell on any port, so that the clock port's driver is not counted into
every arc, and without the 5% derate, which the chip puts on the block as a
whole. Inside the partition's views the SRAM keeps the further 5% that
covers its typical-only model, so it takes 10% in all once the chip adds its
own.

A view carries the clock insertion of its level as clock tree paths on
``core_clk`` (426 to 485 ps at SS for ``tmux_top``, for a sharp edge at the
pin). The view must be read with propagated clocks. With an ideal clock the
layout tool took the insertion off every arc, which moved the clock to output
of ``out_data`` from 692 to 198 ps.

The layout tool leaves out exceptions with ``-to`` when it writes a view, so
the views are tighter than the constraints at ``scan_out`` and on the paths
between ``apb_clk`` and ``core_clk``.

Boundary check
~~~~~~~~~~~~~~

Each top view is read back alone in a small wrapper with the block's own
constraints in ``func``, and compared with flat timing of both levels'
netlists and parasitics, with each partition's parasitics read at its
instance. Flat timing uses the kit's cell libraries of the same corner (SS, TT
and FF are all at hand) and the SRAM's one view. On both sides the compared
ports are timed from the ``core_clk`` pin with no budget, uncertainty or
derate, so the figures are the block's own:

- setup and hold of every link input (``link_valid``, ``link_stub``,
  ``link_bx``), from the clock edge at the pin;
- clock to output of ``out_valid`` and every ``out_data`` bit, latest and
  earliest.

A setup figure is negative because the clock reaches the link registers about
450 ps after the pin, later than the data. The check fails when any port
differs by more than 5 ps, half the hold uncertainty. Worst ports of the base
on the current layouts (``make handoff`` on signoff-clean-10), view against
flat (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Link setup
     - Link hold
     - Clock to output, latest
     - Clock to output, earliest
     - Largest difference at any port
   * - SS
     - -191.32 / -191.34
     - 353.13 / 352.93
     - 789.09 / 788.26
     - 610.84 / 611.55
     - 0.90 (``out_data[957]``)
   * - TT
     - -196.05 / -196.17
     - 295.63 / 295.49
     - 582.30 / 581.71
     - 466.64 / 466.81
     - 0.63 (``out_data[1009]``)
   * - FF
     - -197.78 / -197.91
     - 272.14 / 272.06
     - 470.69 / 470.22
     - 387.98 / 388.23
     - 0.51 (``out_data[10]``)

The ECO revision gives the same figures within 0.01 ps and largest
differences within 0.01 ps, because the change lies inside the allocation loop and touches
no port path. A view whose ``out_data[5]`` arc is scaled by 2% fails the check
(14.3 ps at SS), and ``make boundary-fault`` shows it.

Constraints
~~~~~~~~~~~

Each SDC is written by the timer from the routed level with its parasitics,
one for each level and mode. It needs no variable or procedure of the project.
Every port delay is a number that counts from the clock pin of one register
(``-reference_pin``), the register nearest the mean clock arrival at SS, TT and
FF together. That register lies within 0.6 ps of the mean at each corner for
``tmux_top`` and within 0.1 ps for ``tmux_part``. The driving cell is named
without its library, so that a session at any corner finds it.

In ``shift`` the partition's file holds ``scan_en`` at 1 on the scan enable
(``SE``) of every scan flop rather than at the port, and leaves the test
enables of the clock gates free. The reason is the kit's clock gate
(``ICGx*_ASAP7_75t_*``). Beside its unconditional arc from ``CLK`` to
``GCLK`` it has a conditional arc for the falling edge alone, under ``ENA |
SE``. With ``SE`` held at 1, OpenSTA 3.1.0 and OpenROAD 26Q2 take that
condition as true and disable the unconditional arc, which is the only one
for the rising edge. Every register behind a gate then keeps its clock pin on
``core_clk`` but gets no check. The sign-off timing reads a copy of the kit's
sequential Liberty without that condition, so it is not affected, and later
OpenSTA sources keep the unconditional arc where the conditional one lacks an
edge.

The gates' test enables are then timed from ``scan_en`` at the shift budget.
These are the only checks that the file adds to the signed-off ``shift``
mode. They hold the file's worst setup slack in the table below, and at least
93 ps of hold slack at FF.

A chip that times the block flat in ``shift``, with its own case analysis on
``scan_en``, meets the same loss with the kit's Liberty as shipped. It must
hold ``scan_en`` at 1 on the scan flops' ``SE`` pins and not at a pin that
drives a gate's ``SE``, as the partition's file does, or read the clock gate
from a Liberty without the condition on its falling arc.

``make handoff-sdc`` reads each file back alone at FF in a fresh OpenSTA
session with its level's netlist, parasitics and the kit's libraries as
shipped. A file fails on any message while it is read, a port without a
delay, a register without a clock, or any unconstrained endpoint, so every
register must be timed. Results on the current layouts (``make handoff`` on
run signoff-clean-10), where the partition's 12 SRAMs and the top's six
partition views count as registers:

.. list-table::
   :header-rows: 1

   * - File
     - Registers timed
     - Registers untimed
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ``tmux_part.func.sdc``
     - 15,066
     - 0
     - 159.5
     - 5.6
   * - ``tmux_part.shift.sdc``
     - 15,066
     - 0
     - 5669.8
     - 5.6
   * - ``tmux_top.func.sdc``
     - 2,434
     - 0
     - 255.2
     - 6.2
   * - ``tmux_top.shift.sdc``
     - 2,434
     - 0
     - 1539.8
     - 6.2

The ECO revision's files give the same figures within 0.1 ps. With
``scan_en`` held at the port, the partition's ``shift`` file leaves 13,450
registers untimed on these layouts. Two
planted faults must fail the read-back (``make sdc-readback-fault``): a copy
of the top's ``func`` file with one link input's delays removed and a
constraint on a missing port, and the partition's ``shift`` file with
``scan_en`` held at its port again.

Parasitics
~~~~~~~~~~

The kit has a single set of extraction rules, so the flow extracts once and
times both corners with that extraction. Sign-off does the same: its slow,
typical and fast SPEF files are one extraction, byte for byte. The hand-off
therefore gives ``LEVEL.SS.spef`` and ``LEVEL.FF.spef`` as two copies of the
final stage's extraction. Sign-off extracts afresh with the kit's via
resistances and gives 4.5% less total capacitance on the top and 7.1% less on
the partition than the flow's extraction.

The top was built and timed with the partition's views. For flat timing,
read the top's and the partition's netlists, link the six instances
``u_part0`` to ``u_part5``, and read the partition's SPEF once for each
instance.

Open items
----------

These stand at hand-off. None of them is a row in the sign-off's open list.

- Every figure that includes a path through an SRAM, the power of the SRAMs
  and the SRAM's timing inside both levels' views rests on the kit's
  typical-only SRAM view, derated by 10% at every corner. These figures are
  estimates.
- The sign-off DRC checks a fifth of a level's 10 um windows in one run.
  Further draws on both base levels are recorded in the run notes, with the
  share of the partition that all draws together have checked. No single run
  covers every window.
- Logic that the bench does not reach: the overrun cut and the ``LOST``
  counters cannot be reached at ``FIFO_DEPTH`` 8, and the drop counters'
  saturation needs about 66,000 cycles of drops on one link, beyond the
  bench's time budget. The truncation counters saturate only in the ECO
  revision's bench. Mutant survivors without a test are listed, with the
  reason why no port shows them, in the repository's README.
- The views leave out exceptions that end at a port, so they are tighter
  than the constraints at ``scan_out`` and between ``apb_clk`` and
  ``core_clk``.
