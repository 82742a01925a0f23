Kittentails-TMUX integration notes
==================================

Kittentails-TMUX (``tmux_top``) is one hard block of the tracker back-end
aggregator ASIC. It takes stubs from the 72 front-end link deserializers and
sends one packet per period slice to the links to the track-finding boards.
It contains six copies of the hardened partition ``tmux_part``. The block is
658 x 329 um in ASAP7, with its supply pins on M7 and its signals on the die
edges given below.

These notes say what the chip must provide around the block. The ports,
registers and cycle rules are in the *Kittentails-TMUX interface*, and the
design with its budgets in the *Kittentails-TMUX specification*.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - North
     - links 0 to 35 (``link_valid``, ``link_stub``, ``link_bx``), each over the partition that serves it
   * - South
     - links 36 to 71
   * - East
     - ``out_valid``, ``out_data``
   * - West
     - APB, ``apb_clk``, ``apb_rst_n``, ``mark_valid``, ``mark_bx``, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
   * - Southwest corner
     - ``core_clk``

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
(run top-signoff-5, and flat timing for the spread) gives these mean
arrivals at the port registers, from the ``core_clk`` port:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean clock arrival at the port registers
     - Furthest port register from the mean
   * - SS, 0.63 V, 100 C
     - 476 ps
     - 10 ps
   * - TT
     - 380 ps
     -
   * - FF
     - 330 ps
     - 16 ps

The deserializers' and the receivers' clocks must follow these figures at
each corner, within the tolerance given below.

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
  included, stays within the tolerance given there, at each corner.
- APB signals meet the APB budgets against ``apb_clk``.

Timing at the slow corner is SS, 0.63 V, 100 C for setup and hold, and at the
fast corner FF, 0.77 V, 25 C for hold. Paths through the SRAMs rest on the
kit's typical-only SRAM view, derated by 10%, so their figures are estimates.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asynchronous, active low and
synchronized inside. They need no order between them and may be asserted
alone or together, at any time. Each must be held for its minimum length,
given in the *Kittentails-TMUX interface*, section Resets. In functional use
``scan_mode`` and ``scan_en`` are held at 0.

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

A core reset alone stops the output within six edges, drops the slice in
progress and unlocks the timeline. The markers must then lock it again. An
APB access that ends while the APB side sees the core in reset returns
``pslverr``, and software should repeat it. An APB reset alone leaves the
core running, and accesses that start during it wait.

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
     - about 3,550 flops
   * - 24 to 29
     - top, with the APB domain's flops on a separate chain
     - ``core_clk``, and ``apb_clk`` for the APB chain
     - a few hundred flops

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

Views
-----

The hand-off holds, for ``tmux_top`` and for the hardened partition
``tmux_part``, these views.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - full layout, the partitions and SRAMs merged in
   * - LEF
     - abstract with pins and obstructions, ``tmux_top`` up to M7, ``tmux_part`` up to M6
   * - Liberty
     - one file for each corner (slow, fast, typical), each written separately
   * - Netlist
     - routed Verilog with scan stitched
   * - SPEF
     - parasitics for each corner
   * - SDC
     - the constraints by mode, ``func`` and ``shift``

Each Liberty view is written with one corner loaded, because a view written
with several corners loaded gets the slow corner's clock-to-output at the
fast corner and hides hold failures. The partition's timing views are written
without a driving cell on the clock port, so that the top does not count the
port's driver into each arc.

The top was built and timed with the partition's views. For flat timing,
read the top's and the partition's netlists, link the six instances
``u_part0`` to ``u_part5``, and read the partition's SPEF once for each
instance.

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

The two revisions have the same ports, pins, floorplan, clock tree, SRAMs,
power grid and top. The ECO changes at most 300 cells inside each partition,
so one can replace the other without any change outside the block. Port
timing differs only by what the routed change moves, and each revision's
views carry its own figures.
