Kittentails-TMUX specification
==============================

Kittentails-TMUX is the stub time-multiplexer of the tracker back-end
aggregator ASIC, which has one such block. It sits between the 72 front-end
link deserializers and the links to the track-finding boards. Each link
delivers 55-bit stubs tagged with their bunch crossing, with a valid and no
back-pressure. The block sorts them
by crossing into ping-pong SRAM banks and sends them out again on one
1,024-bit valid-only output, one packet per period slice of 18 crossings,
with a header for each crossing.

It is built in ASAP7 at 1.283 GHz as six copies of one hardened partition
(``tmux_part``, 12 links each) under a top level (``tmux_top``). The whole
block holds about 324,000 cells and 72 SRAMs of 256 x 64 bits.

What is seen at the ports and registers, with the cycle counts that
verification needs, is given in the *Kittentails-TMUX interface*. This
document gives the design behind it and derives its sizes and budgets. All
figures here are planning estimates. Measured results are kept with the runs.

Timing frame
------------

The core clock runs at 32 times the crossing rate.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core period
     - 779.4 ps (1.283 GHz)
   * - Crossing
     - 32 cycles (25 ns)
   * - Period slice
     - 18 crossings, 576 cycles (448.9 ns)
   * - Average load of one link
     - at most one stub per five cycles, so 115.2 per slice
   * - Average load of one quad
     - four links, so 460.8 (about 461) per slice
   * - Bank
     - 512 entries, so a quad bank is about 90% full on average

A free-running timeline in the top counts the slice cycle (0 to 575), the
slice parity and an 8-bit slice number. It locks to the first good crossing
marker after reset and then runs freely. Later markers are compared with
it and counted when they disagree, but never move it. Re-locking is a
register action. Cycle numbers in the documents are timeline cycles in the
port frame, that is the cycle that the marker gives to the edge at which
a port is sampled.

Bank A of each quad holds even slices and bank B odd ones. While one slice
fills bank A, bank B first finishes taking the previous slice's queued stubs
(the drain) and is then read out (the walk).

Data flow
---------

In normal operation a stub takes these steps.

1. **Link input.** The link's input register samples ``link_valid``, the
   stub and its 6-bit tag (bit 5 slice parity, bits 4:0 crossing). The tag
   check, the link enable and the late test are made on the registered stub,
   against the window levels that the partition registered at the same edge.

2. **FIFO.** The stub and its tag are pushed into the link's flop FIFO of
   ``FIFO_DEPTH`` entries (8), whose head entry is a register.

3. **Write allocation.** Each quad allocates one stub per cycle. A
   round-robin arbiter picks one of the four FIFO heads. Its parity selects a
   bank, its crossing selects a row of that bank's tail and count tables,
   and the bank-full test is made on the bank's allocation pointer. In the
   same cycle the row gets tail = pointer and count + 1, and the pointer
   advances. The entry ``{stub[54:0], previous tail[8:0]}`` is written to the
   SRAM one cycle later from registers. Pointer bit 8 selects one of the bank's
   two SRAMs and bits 7:0 the entry. Because a bank is not read before its
   drain ends, that extra cycle is not seen at any output.

4. **Drain.** For ``DRAIN_CYCLES`` (38) cycles after a slice ends its bank
   still takes writes, and the arbiter serves heads of the old parity before
   heads of the new one.

5. **Walk.** After the drain each quad's walker sends its 18 quad headers
   (count, four truncation counts and the overrun flag of each crossing) on
   consecutive cycles. It then streams the slice's stubs back to back,
   crossing 0 first and the newest stub first within a crossing. It starts
   each crossing at the crossing's tail and follows the back pointers. A
   crossing with no stubs takes no cycle.

6. **Lanes.** A walker drives one 58-bit lane (a 2-bit kind and a 56-bit
   slot). Lanes ride through the partitions from west to east, so the east
   partition of each row hands nine lanes to the top.

7. **Packet.** The top's packer sends 18 header beats, one per crossing and
   each with all 18 quad headers, then data beats in which each quad has
   a 56-bit slot of its own. Each quad therefore streams independently. A
   receiver splits the streams by the header counts. The last beat is marked
   and the output is all zeros between packets.

A period with stubs spread evenly over the quads ends its packet 525 cycles
after the slice, within the 576 of the next slice. The derivation is given
in `Drain, stream budget and throughput`_.

Special cases
-------------

These follow the order of the rules in the interface specification.

- **Disabled link or core in reset.** The stub is ignored and not counted.
- **Tag error.** A crossing of 18 or more is dropped and counted per link.
- **Late stub.** A stub whose bank window is closed, or that arrives while
  the timeline is unlocked, is dropped and counted per link. A bank's window
  opens ``EARLY_CYCLES`` (4) cycles before its slice so that stubs in the
  first cycle of a slice reach an open bank. The window edges are decoded
  from timeline levels, never from pulses.
- **Overflow.** A stub that finds its FIFO full is dropped and counted per
  link.
- **Truncation.** A stub allocated to a full bank is not stored, and the
  8-bit saturating count of its link and crossing increments. The walker
  reports these counts in the quad headers.
- **Overrun.** A walk must end before its bank's next window opens. The
  walker knows all counts before it sends the headers, so where a quad's
  slice does not fit it cuts the stream after the last whole crossing that
  fits, sends the cut crossings with count 0 and the overrun flag, and adds
  the lost stubs to the quad's ``LOST`` counter. At ``FIFO_DEPTH`` 8 a full
  bank always fits.
- **Marker errors.** While locked, a missing, extra or wrongly tagged marker
  is counted and flagged, and the timeline keeps its count.
- **Relock.** A write to ``CTRL.RELOCK`` unlocks the timeline at cycle 571.
  The bank that was filling is abandoned and the FIFOs are emptied. The next
  good marker locks again.

Units
-----

Partition ``tmux_part``, placed six times:

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Contents
   * - ``tmux_link_in``
     - 12
     - link input register, tag check, enable, late test, drop events
   * - ``tmux_link_fifo``
     - 12
     - flop FIFO of ``FIFO_DEPTH`` entries with a registered head and the head's table row, one-hot
   * - ``tmux_alloc``
     - 3
     - round-robin arbiter, allocation loop, tail, count and truncation tables of both banks, each head's count register, bank pointers and full flags, SRAM write register
   * - ``tmux_alloc_decide``
     - 12
     - truncate decision and next count of one FIFO head, kept as hierarchy for the crossing-cap ECO
   * - ``tmux_bank``
     - 6
     - 512-entry bank of two ``tmux_sram``
   * - ``tmux_walker``
     - 3
     - quad headers, overrun cut, stream by back pointers, lane register
   * - ``tmux_lane_feed``
     - 1
     - register stage from ``lane_in`` to ``lane_out`` lanes 0 to 5
   * - ``tmux_part_regs``
     - 1
     - drop and ``LOST`` counters, link enables, register bus slave
   * - ``tmux_part_ctl``
     - 1
     - registers the timeline levels and decodes bank windows, table clears, FIFO flush, drain phase and walk start

Top ``tmux_top``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Place
     - Contents
   * - ``tmux_reset``
     - west strip
     - reset synchronizers and the reset pipeline of both domains
   * - ``tmux_apb``
     - west strip
     - APB3 slave in the APB domain and its crossings to the core domain
   * - ``tmux_regbus``
     - west strip
     - top registers and the core end of the register bus to the partitions
   * - ``tmux_marker``
     - west strip
     - marker input register, comparison with the timeline, marker errors
   * - ``tmux_timeline``
     - east strip
     - free-running timeline, one copy for each partition column
   * - ``tmux_pack``
     - east strip
     - lane capture, header and data beats, output register

Wrappers: ``tmux_sram`` (the kit's ``fakeram_256x64``), ``tmux_clock_gate``
(the kit's ICG with its test enable on ``scan_en``) and ``tmux_sync``
(two-flop synchronizer).

The partitions are numbered as in the interface specification. N0, N1 and N2
(``u_part0`` to ``u_part2``) form the north row and S0, S1 and S2
(``u_part3`` to ``u_part5``) the south row, west to east. The top connects
``lane_out`` lanes 3 to 8 of each partition to ``lane_in`` lanes 0 to 5 of
its east neighbour and ties the west partitions' ``lane_in`` to zero. Each
timeline copy raises its column's ``tl_walk`` one edge later than the copy to
its west, so all 18 lanes reach the packer in the same cycle.

Floorplan
---------

Partition contents
~~~~~~~~~~~~~~~~~~

We count flops from the bits that each unit holds. The other cells are the
remainder of the estimate of 52,000 cells a partition. Cell area takes the
scan flop (``SDFHx1``, 0.3645 um\ :sup:`2`) for each flop and an average of
0.095 um\ :sup:`2` for the other cells, a mix of two-input gates, AO and OA
cells, buffers and half adders.

.. list-table::
   :header-rows: 1

   * - Band
     - Units
     - Flops
     - Other cells
     - Area (um\ :sup:`2`)
   * - Link band
     - 12 link input registers (62 bits), 12 FIFOs (8 x 61 bits and pointers)
     - 6,720
     - 9,300
     - 3,330
   * - Quad band
     - 3 allocators (tail 324, count 360, truncation 1,152, pointers 20, write register 75, arbiter) and 3 walkers (about 170)
     - 6,320
     - 23,900
     - 4,570
   * - Lane band
     - lane feed (348), counters and link enables (about 740), timeline decode and reset stage (about 45)
     - 1,130
     - 4,600
     - 850
   * - Total
     -
     - 14,170
     - 37,800
     - 8,750

The 12 SRAMs add 12 x 16.72 x 42 um = 8,427 um\ :sup:`2`.

Outline
~~~~~~~

Cell area grows by 8 to 24% from the scan netlist to the routed layout
(repair, clock tree, hold buffers). We size the outline for 63% final
utilization at 16% growth, the middle of that range, and count taps as
about 160 um\ :sup:`2`:

    (8,750 x 1.16 + 160 + 8,427) / 0.63 = 29,700 um\ :sup:`2`

The die must be 2:1 (see `Die`_), which fixes the ratio of the partition's
sides to 3W + 18 um = 4H. The partition is therefore **196 x 151.5 um**
(29,694 um\ :sup:`2`). The flow snaps both sides to the site and track grid.
Utilization then comes out at 60.8, 63.1 and 65.5% for growth of 8, 16 and
24%. The first placement gives the actual growth, and the outline is redone
from it.

The first placements came out at 60% placed and 62% after the clock tree
on 194.4 x 150.12 um, and releases 1.0 and 1.1 kept that outline, with a
die of 653.184 x 326.592 um.

Release 1.2 redraws the outline from the measured cell area. Release 1.1
routed 9,516 um\ :sup:`2` of cells, of which 518 um\ :sup:`2` were hold
buffers, most of them on scan stitches between two clock leaves. With the
chains stitched by leaf after the clock tree (see `Modes and scan`_) and
delay cells as the link and lane port buffers (see `Port timing`_), the
cells come to 9,114 um\ :sup:`2`. Utilization counts cells, taps (3,655 of
them, 107 um\ :sup:`2`) and SRAMs over the core, which is the die less
0.54 um on each side. The die may be at most 28,500 um\ :sup:`2`.

- The height is a whole number of rows. 549 rows give H = 148.23 um, the
  most under the area limit at the width that follows.
- The width follows from the die's 2:1 shape, 3W + 18 um = 4H with the
  strips of `Die`_, which gives 191.6 um. We take 192.24 um (3,560 sites),
  the widest that keeps the die within 28,500 um\ :sup:`2`, and the east
  strip gives up the 0.6 um that this adds to each column.
- The die is then 192.24 x 148.23 um (28,496 um\ :sup:`2`) and the core
  191.16 x 147.15 um (28,129 um\ :sup:`2`). At 63% the core holds
  17,721 um\ :sup:`2`, which leaves about 9,190 um\ :sup:`2` for cells
  beside the SRAMs and taps. The routed partition uses 62.7%.

One height step of the old rule (147.96 um) would have left only about
9,070 um\ :sup:`2` for cells, and the next one up (150.12 um) breaks the
area limit. The mirrored south row therefore stands at an origin that keeps
its lane pins on track at any whole number of rows (see `Pins`_ and `Die`_).

Bands
~~~~~

The partition is drawn in R0, as the north row places it. Data flows from the
link edge (north) to the channel edge (south).

.. list-table::
   :header-rows: 1

   * - Band, north to south
     - Height (um)
     - Rows area (um\ :sup:`2`)
     - Density at 16% growth
     - Density at 24% growth
   * - Edge margin for the link pins
     - 1.0
     -
     -
     -
   * - Link band
     - 33.0
     - 6,468
     - 59.8%
     - 63.9%
   * - Quad band
     - 92.0
     - 8,732 (after SRAMs and halos)
     - 60.8%
     - 64.9%
   * - Lane band
     - 25.5
     - 4,998
     - 19.7%
     - 21.1%

No band may exceed 65% after growth, and both logic bands stay under it even
at 24%. The lane band is sparse because its height is set by the lane pins
(see `Pins`_) and by the 522 lane wires that cross it from west to east. If
the first placement shows a logic band above 65%, the boundary between the
link and quad bands moves before the outline grows.

Quads and SRAM pairs
~~~~~~~~~~~~~~~~~~~~

The three quads sit side by side, each 65.3 um wide. A quad's four SRAMs form
two stacked pairs (84 um tall). The west pair is placed MY and the east pair
R0, so that the pins of both, which the macro has on one long edge only, face
a shared column between them. The column is about 29 um wide and holds the
quad's allocator, its tables and its walker, with room beside the SRAM pins
for the hold buffers that the macro's 50 ps hold time needs at each corner.
The arbiter sits at the column's north end, under the quad's four FIFO
heads. The walker's lane register sits at its south end, above the lane band.

Neighbouring quads meet back to back, SRAM against SRAM, where no pins are.
SRAMs keep a 1 um halo on their pin side, above and below each pair, and
along the partition's west and east edges. The quad band is 92 um tall,
so rows of logic also run across the whole quad above and below the pairs.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge (R0)
     - Layer and spacing
     - Span
   * - ``link_valid``, ``link_stub``, ``link_bx``
     - 744
     - north, each quad's links over that quad
     - M5, every fifth track (240 nm)
     - 178.6 um, 59.5 um a quad
   * - ``lane_in``
     - 348
     - west, lane n beside lane n + 3 of ``lane_out``
     - M4, adjacent tracks (48 nm)
     - 16.7 um
   * - ``lane_out``
     - 522
     - east, lane 0 nearest the channel edge
     - M4, adjacent tracks (48 nm)
     - 25.1 um
   * - ``tl_*``, ``reg_*``, ``rst``, ``scan_*``, ``core_clk``
     - 66
     - south (channel edge), ``core_clk`` at its middle
     - M5
     -
   * - ``VDD``, ``VSS``
     -
     - straps
     - M6
     -

Lane pins lie within the lane band, because the SRAM pairs block M4 across
the quad band. ``lane_in`` lane n lies at the height of ``lane_out`` lane
n + 3, so that the wires between neighbours cross the column channel
straight on M4.

Lane pins are on M4 only. A partition placed MX maps its local y to
y0 + H - y, and its M4 tracks (12 + 48k nm) stay on the top's tracks only if
y0 + H = 24 mod 48 nm. On M6 (tracks at 16 + 64k nm) the same would need
y0 + H = 32 mod 64 nm. The first makes y0 + H = 8 mod 16 and the second
0 mod 16, so no y0 meets both. With M4 alone the north row needs
y0 = 0 mod 48 nm and the south row y0 + H = 24 mod 48 nm. At H = 148.23 um
(6 mod 48 nm) the south row needs y0 = 18 mod 48 nm, which the row grid
meets at y0 = 1.89 + 2.16k um. Link pins are on M5, which MX leaves in
place, so both rows need x0 = 0 mod 48 nm.

Die
~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Holds
   * - Partition
     - 192.24 x 148.23
     - six copies, north row R0 and south row MX
   * - Centre channel
     - 11.88
     - register bus, timeline levels, resets, scan, clock trunk
   * - Column channels (two in each row)
     - 11.664
     - lanes crossing on M4, top straps
   * - West strip
     - 16.416
     - APB, marker, resets, register bus master, scan ports, ``core_clk`` rise to the channel
   * - East strip
     - 28.944
     - timeline copies, packer, output register, output pins
   * - South and north edge strips
     - 6.21 and 8.154
     - link port buffers
   * - Die
     - 645.408 x 322.704
     - 16.416 + 3 x 192.24 + 2 x 11.664 + 28.944, and 6.21 + 148.23 + 11.88 + 148.23 + 8.154

The die is exactly 2:1 and 208,276 um\ :sup:`2`, within the top's limit of
209,500 um\ :sup:`2`. Column origins are multiples of 0.432 um, which is
on both the M5 track and the site grid. The north row stands at
y0 = 166.32 um (a multiple of 2.16 um) and the south row at y0 = 6.21 um,
which puts its top edge at 154.44 um (24 mod 48 nm). The plan's first die
was 658 x 329 um around a 196 x 151.5 um partition, and releases 1.0 and
1.1 used 653.184 x 326.592 um around 194.4 x 150.12 um.

With its links on the north and south edges over their partitions, the
top has no link wire longer than its edge strip (at most 8.2 um). Links 0
to 35 come in on the north edge over N0 to N2 and links 36 to 71 on the
south edge over S0 to S2. The output leaves on the east edge, and APB, the marker and scan
enter on the west edge. ``core_clk`` enters at the southwest corner.

Channels and strips
~~~~~~~~~~~~~~~~~~~

Only narrow buses run along the centre channel. It offers 250 M4 tracks and
187 M6 tracks across its 12 um. The top's M6 straps take about 15% of the M6
tracks and the clock trunk a few more, which leaves about 400 for signals.

.. list-table::
   :header-rows: 1

   * - Nets along the centre channel, at its west end
     - Wires
   * - Register bus, shared request (write, address, data)
     - 23
   * - Register bus, one ``reg_valid`` and one ``reg_rdata`` for each partition
     - 102
   * - Partition scan chains in and out
     - 48
   * - ``rst`` for each partition and ``scan_en``
     - 7
   * - Timeline levels of the west column
     - 15
   * - Marker to the timeline, and status back to the registers
     - about 18
   * - Total
     - about 213

About 213 wires in about 400 tracks is a use of about 55%. Further east the
register bus and scan thin out, and the timeline levels of the other columns
join (45 at the east end). Per-link wires stay inside the partitions, since
the drop counters and link enables live there.

The east strip's width comes from routing. The 18 lanes (1,044 wires) enter
it near the centre channel, where N2's and S2's lane bands face each other,
and the 1,025 output wires fan out from there to their pins. These sit on one
M4 track in five over 246 um of the east edge. At most about 512 wires cross a
horizontal cut of the strip, against about 1,700 vertical tracks on M3, M5
and M7 in 30 um. The strip's cells (about 2,300 flops) fill under 15% of it.

The west strip holds few cells. Its width carries the ``core_clk`` trunk from
the corner to the centre channel, the APB and scan pins and the register bus
fan-out into the channel.

The top holds about 12,000 cells: about 5,600 port buffers, about 2,600 flops
(1,044 lane capture, 1,025 output, timeline, APB and registers), the beat
logic and the clock and channel repeaters. That is well under the first
estimate of 30,000.

Clocking
--------

``core_clk`` comes from the PLL to a port at the southwest corner. It clocks
the partitions and the top's datapath at 779.4 ps in the ``func`` mode and at
10 ns in the ``shift`` mode.

Insertion delay
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part of the tree
     - Budget (ps)
   * - Top, from the port to each partition clock pin and strip tap
     - 320
   * - Partition, from its clock pin to every sink, SRAM clock pins included
     - 280
   * - Kept back
     - 46
   * - Insertion delay, at most
     - 646

The top tree rises from the corner through the west strip to the centre
channel, about 165 um, then runs east along the channel as a balanced trunk
on M6 and M7. It taps down to the six partition clock pins (the middle of
each channel edge, at x = 114, 322 and 530 um) and out to the strips. The
longest route is about 700 um to the east partitions and about 810 um to the
east strip. The trunk's taps are balanced, so the east partitions, whose
walker loops tolerate skew least, get the same arrival as the west ones.

Inside a partition the farthest sink is about 250 um from the clock pin. The
tree uses SLVT buffers, and its wire is estimated on M5, whose resistance is
well under the platform's default estimate. SLVT clock buffers stay within
the SLVT limit of 28% of cells.

Each SRAM is clocked through a clock gate of its own (see `SRAM clock
gating`_). The gate is placed at the SRAM's clock pin, just outside the
macro's pin edge, before the tree is built, and the tree ends at the gate's
clock pin. The tree balances the gate's delay and its short wire to the SRAM
pin against the registers, so the SRAM pins arrive with the flops around them
and the gate's clock pin about one gate delay earlier. The partition's 280 ps
include the gate. A gate hung on a leaf net after the tree would make the
SRAM pins about 35 ps late, and a separate macro tree would clock them far
ahead of their flops and fill the columns with hold buffers.

Skew
~~~~

Skew must stay within 60 ps inside a partition and 120 ps over the die, at
the slow and the fast corner. We measure it on the final layouts with a
script of the project. The six partitions are one layout, so their internal
arrivals match, and the trunk delivers their clock pins together.

The strips' sinks would arrive at about 440 to 480 ps from a short local
branch, 140 to 180 ps ahead of the partitions' sinks at about 600 ps. Their
branches are therefore padded so that strip sinks arrive with the partition
sinks, inside the 646 ps budget.

The port registers form two groups, the 4,464 flops of the link input
registers in the partitions' link bands and the 1,025 output registers in
the east strip. The registers of each group must arrive within 30 ps of the
group's mean, at each corner, since the port budgets count from that mean
(see `Port timing`_).

APB clock
~~~~~~~~~

``apb_clk`` (100 MHz) enters on the west edge and clocks only the APB slave
and its side of the crossings, all in the west strip. It is asynchronous to
``core_clk``. Signals cross through ``tmux_sync`` alone. Each crossing path is
bounded by one period of the receiving clock with clock latency ignored, and
has no hold check. The request fields and the response are held stable from
before their toggle changes until the handshake ends, so the synchronized
toggle is the only signal sampled while it may change.

Resets
------

Both resets are synchronous inside, because the kit's scan flops have no
asynchronous reset. Each is synchronized in its domain, and ``scan_mode``
bypasses both synchronizers. ``core_rst_n`` is asynchronous at its port.
``apb_rst_n`` may rise at any time, but its fall is also taken directly by
the APB slave, so it falls with the timing of the other APB inputs.

Core reset
~~~~~~~~~~

``core_rst_n`` passes a two-flop synchronizer and a reset pipeline of equal
depth to every core register, top and partitions alike. The pipeline has two
stages in the top, the second copied once for each partition, and one stage
inside the partition. The top's registers get a third stage, so that their
depth equals the partitions'. Counting the first edge that samples
``core_rst_n`` high as edge 1, the synchronizer's second flop changes at
edge 2, the top stages at edges 3 and 4 and the partition stage at edge 5,
so all core registers take their inputs from edge 6. That is
``RESET_RELEASE``. Because all core registers leave reset in the same
cycle, no marker can act in the top before the partitions can follow it,
and the timeline is sent to them as levels each cycle.

A core reset alone clears the timeline (unlocked), the FIFOs, the bank
tables, the counters and the output, and sets ``LINK_ENABLE`` to all
enabled, so that a stub in the first accepting cycle is taken. The SRAM
contents are not cleared, since the tables say which entries hold
stubs. While the core is in reset the links are ignored, and an APB access
that ends while the APB side sees the core in reset ends with ``pslverr``. A
request already in flight is dropped.

APB reset
~~~~~~~~~

``apb_rst_n`` passes a two-flop synchronizer and one more register in the
APB domain, which reset the APB side of the crossings and release the slave.
That path takes the slave into reset only at the fourth edge that samples
the port low, so the slave also takes the port level itself. From the first
low edge it sends no request, its state returns to idle, and the port level
masks ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``, so that an answer
registered at the edge before the fall never ends an access. The core keeps
running and carries on with its traffic.

Two registers of the slave are kept through its reset.

- A held write flag. At the first low edge it is set if the slave had sent
  an access, or had ended it with ``pslverr`` on a core reset, the master
  still holds it (``psel`` and ``penable``) and it is a write. It clears at any edge that does not see that access held.
  When the slave leaves reset, a held write ends with ``pslverr`` and is not
  sent again. A held read has no effect in the core, so it is sent again
  and ends with its own answer.
- An answer-owed flag, set when a request is sent and cleared by its answer,
  by a core reset, which answers nothing more, or by the core's echo of an
  APB reset. No request is sent while it is set, so the answer to a request
  sent before an APB reset can never end the next access.

The core echoes the APB reset flag only once the register bus holds no
request that it took and has not answered, from a register of its own after
the synchronizer. Every answer's toggle therefore reaches the APB side no
later than the echo, and the echo clears the answer-owed flag whatever state
the slave powered up in. A request that the core refused because it already
saw the APB flag is never answered, and the echo does not wait for it. With
``core_clk`` at its functional period the register bus answers within 6
cycles, inside the minimum reset, so the echo does not delay the release.

Toggle handshake with reset echo
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests go from the APB side to the core on a request toggle, and answers
come back on an acknowledge toggle. A receiver keeps a "last seen" register
and acts on an edge, a difference between the synchronized toggle and that
register. A side reset alone must not make an edge, and each side therefore
follows these rules.

- Each side sends its reset state to the other through a two-flop
  synchronizer.
- A receiver ignores toggle edges while it is in reset itself or sees the
  sender in reset. During that time its "last seen" register follows the
  synchronized toggle.
- Each side echoes the reset state that it has received back to its sender
  through another two-flop synchronizer.
- A sender in reset resets its toggle only when its echo shows that the
  other side sees it in reset. The change of the toggle then reaches a
  receiver that is already following it, so it never looks like an edge.
- A sender sends no new toggle until it is out of reset and its echo has
  fallen, so the receiver is watching for edges again before one can come.

Without the echo, a sender reset after an odd number of transfers would
clear a toggle of 1 while the receiver still holds 1, and the receiver would
see a phantom request or, for a write to ``CTRL.CLEAR``, a phantom clear.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A synchronizer takes two to three receiving cycles. For a core reset, the
core's reset state takes at most 5 core cycles to assert, 3 APB cycles to
reach the APB side and 3 core cycles to come back as the echo, and the core
then clears its acknowledge toggle. The cleared toggle must reach the APB
side at least one APB cycle before the end of the reset does, since the two
cross through different synchronizers. The core's reset state falls 5 core
cycles after the port releases the reset. That gives a least core reset of
4 core + 4 APB cycles, 43 ns in the ``func`` mode.

For an APB reset the same steps give 5 APB + 4 core cycles, 53 ns in the
``func`` mode.

.. list-table::
   :header-rows: 1

   * - Reset
     - Least needed
     - Specified minimum
     - In ``func`` mode
   * - ``core_rst_n``
     - 4 core + 4 APB cycles
     - 128 core and 8 APB cycles
     - 99.8 ns, 2.3 times the need
   * - ``apb_rst_n``
     - 5 APB + 4 core cycles
     - 8 APB and 16 core cycles
     - 80 ns, 1.5 times the need

The specified minimums also cover the ``shift`` mode, where both clocks run at
100 MHz and the needs become 80 and 90 ns. Both resets may overlap in any way,
and they then behave as the two alone.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``apb_clk``
     - ``scan_en``
     - ``scan_mode``
   * - ``func``
     - 779.4 ps
     - 10 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

All flops are scan flops. Each clock gate is a ``tmux_clock_gate`` whose
test enable is ``scan_en``, so it passes the clock while ``scan_en`` is high.
Capture cycles use the functional paths at the shift clock with ``scan_mode``
high, which opens the reset bypass.

There are 30 chains. Chains 0 to 23 run through the partitions, four in each
(about 3,550 flops a chain), and chains 24 to 29 through the top. The APB
domain's flops form a separate top chain, so no chain crosses between
clocks and none needs a lockup latch. The kit's scan flop has an inverting
output only, so a chain may invert between cells. No chain ends on the first
flop of a synchronizer. The chains are stitched twice. After placement a
nearest-neighbour walk over the flops of each clock gives the placed
database its chains. Once the clock tree is built they are stitched again
leaf by leaf. The flops of one leaf buffer (or clock gate) stay together,
and the leaves follow a nearest-neighbour walk that, among the leaves within
2 um of the nearest, prefers one that the clock reaches no later at FF,
with the derates and the common clock path taken into account. All but
about one stitch a leaf then join two flops of the same leaf, which meet
hold at FF with over 15 ps to spare and need no buffer.

Clock gates sit where registers load rarely. Each FIFO has one for each
entry and one for its head (96 in a partition), since an entry loads once
per stub it holds. Each row of the count and tail tables and each row of
truncation counters has one (216 in a partition), and each link's drop
counters have one (12). Each SRAM has one (12), described under `SRAM
clock gating`_. A table row loads only
when a stub is stored in it, so the store enable ends at one gate per row
instead of a multiplexer at each of the row's 19 bits. The gate's enable is
checked at its clock pin, ahead of the row's flops in the tree, and the
allocation loop's budget below counts that.

Power
-----

Each partition routes and straps on M1 to M6. Cell rails run on M1 and M2,
vertical straps on M5 and horizontal straps on M6. The M5 straps also cross
the SRAMs, whose supply pins are on M4, and the M6 straps are the
partition's supply pins.

The top adds M7 straps over the whole die, joined to the partitions' M6 pins,
and has its supply pins on M7. The top's cells in the strips and channels get
the same M1, M2, M5 and M6 grid as a partition. The vias between M6 and M7
are spaced to the kit's via rule.

Static IR drop may reach 3% of the supply on each rail. The two levels' drops
add, so the budget is split 1.5% inside a partition, measured from its M6
pins, and 1.5% in the top grid, from the M7 pins down to the partition pins
and the top's cells.

Each SRAM counts 3.5 mW on top of its Liberty power, which already gives
about 3.5 mW at full clock activity. That adds 42 mW a partition and 252 mW
over the block. We keep both because the requirement's 3.5 mW must hold
whatever the SRAM activity is, so the drop is judged at more power than
required.

The top's IR run loads the supply pins of each partition with that
partition's own signed-off total power, from the activity of that copy in
the workload. The run fails when a partition has no such figure, because an
unloaded M7 grid shows almost no drop.

SRAM clock gating
~~~~~~~~~~~~~~~~~

The power goal is 80 mW a partition and 490 mW for the block on the
workload. Nearly all of an SRAM's Liberty power is clock-pin energy, about
1.35 pJ on each edge, and an SRAM is written or read on about 2 cycles in 5.
Each SRAM therefore gets its clock only in the cycles before an edge that
writes or reads it.

- Each SRAM has a ``tmux_clock_gate`` in ``tmux_bank`` beside its macro,
  with ``scan_en`` as its test enable like every other gate.
- The gate is open in a cycle exactly when its SRAM is accessed at the next
  edge. For a write this is the bank's registered write enable and bit 8 of
  the registered write address, a whole cycle ahead.
- For a read it is the walker's read enable and bit 8 of the address that
  the walker presents (``read_half``). Only that SRAM is clocked. The other
  SRAM of the bank keeps its chip enable and its old read data, which the
  walker's registered select never takes.
- A bank that is neither written nor walked gets no clock.

``ce_in``, ``we_in``, the address and the data at the macro pins are those
of an ungated SRAM, so no output changes in any cycle. A gate held open
changes only the power, and a gate held shut or the wrong SRAM clocked gives
a wrong stub at the output. Assertions tie each gate to its SRAM's use in
both directions (see `Verification`_).

Drain, stream budget and throughput
-----------------------------------

DRAIN_CYCLES
~~~~~~~~~~~~

At the end of a slice each of a quad's four FIFOs can hold ``FIFO_DEPTH``
stubs of the old parity. The allocator takes one stub per cycle and serves
the old parity first, so it needs 4 x ``FIFO_DEPTH`` cycles to empty them.
Six cycles more cover the path from the port to the table update (input
register, FIFO entry, registered head, allocation) and leave the tables
settled before a walker reads them.

    ``DRAIN_CYCLES`` = 4 x ``FIFO_DEPTH`` + 6 = 38

STREAM_BUDGET
~~~~~~~~~~~~~

A bank's next window opens at cycle 576 - ``EARLY_CYCLES`` = 572 of the
slice in which it is walked, and its tables are cleared then. Its walk must
end before that. The east column starts last, 3 cycles after the drain, and
spends 18 cycles on headers. One stub takes one cycle.

    ``STREAM_BUDGET`` = 576 - ``EARLY_CYCLES`` - ``DRAIN_CYCLES`` - 3 - 18 = 513

A bank holds at most 512, so at ``FIFO_DEPTH`` 8 no stream is ever cut.

Throughput
~~~~~~~~~~

The first header beat is on the output at cycle ``DRAIN_CYCLES`` +
``OUT_DELAY`` = 46 of the next slice, and the 18 headers end at cycle 63.
With D the largest number of stubs that any quad sends, the last beat is at
cycle 63 + D. Counted from the slice's last cycle (575), that is

    drain cycles = 64 + D

.. list-table::
   :header-rows: 1

   * - Load of each quad
     - D
     - Drain cycles
     - Within 576
   * - Evenly spread at the full average rate
     - 461
     - 525
     - yes
   * - Full bank
     - 512
     - 576
     - yes, with no cycle to spare

Only the largest quad total counts. Stepping all quads through the crossings
together would need the sum over crossings of the largest quad count. With
each quad at 461 stubs, but 35 in five crossings and 22 in the others
(different crossings for each quad), that is 18 x 35 = 630 stream cycles,
far over the slice.

Port timing
-----------

The clock tree delays the port registers by about 600 ps (320 at the top and
280 in the partition). The port budgets therefore count from the mean clock
arrival at the port registers at each corner, not from the clock port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - ``link_valid``, ``link_stub``, ``link_bx``
     - ``core_clk``
     - 340 ps, 0
     -
   * - ``mark_valid``, ``mark_bx``
     - ``core_clk``
     - 340 ps, 0
     -
   * - ``out_valid``, ``out_data``
     - ``core_clk``
     -
     - 310 ps, 0
   * - ``apb_*``
     - ``apb_clk``
     - 4 ns, 0
     - 4 ns, 0
   * - ``scan_in``, ``scan_out``
     - ``core_clk`` (``shift`` only)
     - 4 ns, 0
     - 4 ns, 0
   * - ``core_rst_n``
     - asynchronous
     - one core period, no hold check
     -
   * - ``apb_rst_n``
     - ``apb_clk`` (fall sampled by the slave)
     - 4 ns, 0
     -
   * - ``scan_mode``, ``scan_en``
     - static in each mode
     - held by case analysis
     -

Scan ports carry shift data only. In ``func`` the chains still run from
``scan_in`` through the scan flops' scan inputs to ``scan_out``, and the
constraints give those paths twelve core periods for setup. This is safe
because ``scan_en`` is held at 0 in ``func``, so no scan flop takes its scan
input and no functional register depends on ``scan_in`` (the equivalence
runs, with ``scan_en`` held at 0, prove the netlists equal to the RTL, which
never reads ``scan_in``), and because the
tester samples ``scan_out`` only in ``shift``, at 10 ns. Both modes keep the
hold checks of these paths.

With no minimum delay outside, every link and lane input of a partition
needs about 35 ps of hold at FF beyond its port buffer, because the input
registers stand at the link edge and their clock arrives after the mean.
The partition's link and lane port buffers are therefore delay cells
(``HB4xp67``), which give that delay in one cell. Release 1.1 used plain
buffers and hold repair added 1,940 delay cells behind them in each
partition. Release 1.2 adds 840.

We give the marker the links' budget, since it is sampled in the same frame
as the links. The link deserializers sit across the die, which is what the
340 ps of input delay allows for.

This is a requirement on integration. The deserializers and the receivers of
the output must be clocked with the latency of the block's port registers at
each corner, which the hand-off gives. Their clock may differ from it by no
more than the uncertainty that the budgets already hold. A deserializer's
clock may be at most 20 ps late and 10 ps early, and a receiver's at most
20 ps early and 10 ps late, jitter included.

Single-cycle loops
------------------

Back-to-back stubs of one crossing chain to each other, so two paths must
close in one cycle. Neither gets a timing exception. The figures are budgets
at the slow corner, not results.

Allocation loop
~~~~~~~~~~~~~~~

The loop runs from the FIFO heads, the arbiter state and the heads' count
registers, through the arbitration, back to the row clock gates, the bank
pointers and the heads' count registers. The next stub of the same crossing
must see the count and tail that the previous one wrote in the cycle before.

Every head prepares its part while the arbiter decides, so the grant only
picks. Each FIFO registers its head's table row one-hot as the head loads.
Each head keeps the count of its row in a register, which adds every store
of the cycle into that row (heads on one row are found from their registered
parity and crossing) and, when the head loads, takes the new row's count from
the table plus a store of the same cycle into it. Each head's truncate
decision is made in its own kept module from the bank-full flag of its
parity, a register of its own. The grant then joins each head's row and
decision into the row, pointer and head-count enables. The tail is read
after the grant, because it only feeds the SRAM write register.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (ps)
   * - Clock to output of the head, arbiter and count registers
     - 60
   * - Round-robin pick with the old parity first
     - 120
   * - Grant joined with each head's row and decision, OR over the heads
     - 60
   * - Enable fanout to 36 row gates, the pointers and four head counts
     - 100
   * - Row gate setup, with the gate's clock ahead of its flops
     - 80
   * - Uncertainty (20) and 5% derate
     - 45
   * - Total
     - 465
   * - Left of 779.4 ps
     - 314

The count path is shorter. It runs from a head's count register through the
increment and the grant's pick to the row's flops (about 375 ps with the same
clock terms).

At least 150 ps must stay free at each head's truncate decision, both on
every path through it to its loads (row gates, pointers and full flags, head
counts, the register that feeds the truncation counters) and between the
arrival of count bits 5 to 9 and the decision's required time. The crossing
cap needs that room (see `Crossing-cap ECO`_). Layout repair keeps it by
timing every path through a decision with 150 ps taken off the period.

Walker loop
~~~~~~~~~~~

The walker reads both SRAMs of the bank at the pointer's low 8 bits and
selects with its registered bit 8. The back pointer in the read data is the
next address. When a crossing's count is used up, the next crossing's tail
comes from a register instead.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (ps)
   * - SRAM clock to read data (218 typical + 10%)
     - 240
   * - Select by bit 8, next-tail mux and the bank's walk or write address mux
     - 75
   * - Wire and fanout to both SRAMs' address pins and the bit-8 register
     - 40
   * - Hold padding at the address pins
     - 50
   * - Address setup (50 + 10%)
     - 55
   * - Uncertainty (20) and 5% derate
     - 30
   * - Total
     - 490
   * - Left of 779.4 ps
     - 289

These are estimates because the SRAM has only a typical view, which sign-off
derates by 10%. The loop's branch starts at the SRAM's 218 ps clock to
output and meets the 50 ps hold time without padding. Padding is only needed
on the branches from registers (the next tail and the write address), so it
can go ahead of the mux and stay off the loop. We keep it in the budget as
margin.

Bit 8 of the next address also ends at the enable of the clock gate of the
SRAM that it names, so the loop has a second endpoint. The gate's clock pin
is one gate delay ahead of the SRAM's, which the budget counts. Where the
next address comes from a register (the headers, a change of crossing, the
first read of a walk), the enable is early.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (ps)
   * - SRAM clock to read data (218 typical + 10%)
     - 240
   * - Select by bit 8 and next-tail mux
     - 75
   * - Wire to the gate
     - 20
   * - Gate clock ahead of the SRAM clock
     - 35
   * - Gate enable setup
     - 30
   * - Uncertainty (20) and 5% derate of the data path
     - 37
   * - Total
     - 437
   * - Left of 779.4 ps
     - 342

Verification
~~~~~~~~~~~~

The RTL may be restructured freely, but every output must stay cycle for
cycle the same as the first synthesized RTL over the full testbench. Both
loops carry assertions, and covers reach each antecedent. These are
same-crossing back-to-back writes, truncation, the bank swap and the walker's
change of crossing. An assertion also holds each valid head's count register
equal to its row of the table, with covers of a store by another head into
the row and of a head that loads a row stored in the same cycle.

Each SRAM's clock gate is held to its SRAM's use in both directions: a write
always finds the gate open, the walker takes read data only from an SRAM
whose gate was open in the cycle before, and a gate opened for a read is
always followed by the walker taking that SRAM's data (unless a relock ends
the walk). Covers reach a write and a read of each SRAM, a chain that moves
from one SRAM of a bank to the other, and a bank with neither gate open
while the other bank streams.

Crossing-cap ECO
----------------

After the netlist is frozen, the ECO revision caps each crossing at 160
entries of a quad bank per period. Stubs beyond the cap are truncated and
counted like bank-full truncations. The base revision ships without the cap
until the track-finder firmware group approves it, and both revisions are
delivered.

The cap is a compare on each head's count register, joined to that head's
full test in its decision module.

    truncate = full or count >= 160

Because 160 = 128 + 32, ``count >= 160`` is ``count[9] | count[8] |
(count[7] & (count[6] | count[5]))``. The kit's scan flops give only the
complement of each bit, so the compare is a NAND3 of the complements of bits
9 and 8 with an AO21 of the others, and an OR2 joins it to the decision.
That is three cells for each of the 12 heads of a partition.

In the base revision we prepare for it as follows.

- The SRAM write is registered one cycle after allocation, and its enable
  depends on the full test alone. The truncate decision gates only the
  table, pointer and truncation updates. A capped stub is then written into
  the entry at the pointer, but the pointer does not advance and no table
  points at it, so the next stored stub overwrites it. The ECO leaves the
  SRAM write path alone.
- Each head's decision keeps at least 150 ps at the slow corner (see
  `Allocation loop`_). The compare reads a register and runs beside the
  decision's own path, so the cap adds only the OR2 in series.
- Each head's count and decision are ports of its kept module
  ``tmux_alloc_decide``, whose cells keep the module's name in the layout.
- An AO21, a NAND3 and an OR2 sit beside each decision's driver, and each
  allocator has one more of each, four buffers and four inverters.
- The ECO is tried on the routed base before the netlist is frozen.

The ECO itself is a script on the routed base database. The RTL and test
changes are a patch that the build applies to a copy, and the frozen
design's RTL and scripts stay as they are. The clock tree, floorplan, SRAMs
and top are frozen, and at most 300 cells may be added or moved in a
partition. The change is made once in the partition and so reaches all six
copies. The patched netlist must be equivalent to the changed RTL, and the
ECO revision has a separate sign-off configuration with the same limits.

The truncation counters can saturate only in the ECO revision. Without the
cap a bank takes at most about 620 allocations a slice, of which 512 are
stored, so no count passes about 110. With the cap, a link that sends about
460 stubs into one crossing has about 300 of them truncated, past the
counter's 255.

Sizing parameter FIFO_DEPTH
---------------------------

``FIFO_DEPTH`` is the number of stubs that one link's FIFO holds, head
included. It is 8, and 2 to 10 is accepted. It moves the size most and
bounds the length of a burst, but not the throughput, since a quad allocates
one stub per cycle whatever the depth.

When all four links of a quad send in each cycle, each FIFO gains three
stubs every four cycles, so a burst of about 4/3 x ``FIFO_DEPTH`` cycles
(10 at depth 8) fills them. A single link bursting alone is served each
cycle and does not overflow.

Each step of depth adds 12 x 61 = 732 flops a partition, about 340
um\ :sup:`2` or 4% of the partition's cell area.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - ``DRAIN_CYCLES``
     - ``STREAM_BUDGET``
     - First header
     - Drain cycles at 461
     - Full bank (512)
   * - 2
     - 14
     - 537
     - 22
     - 501
     - 552, fits
   * - 4
     - 22
     - 529
     - 30
     - 509
     - 560, fits
   * - 6
     - 30
     - 521
     - 38
     - 517
     - 568, fits
   * - 8
     - 38
     - 513
     - 46
     - 525
     - 576, fits
   * - 9
     - 42
     - 509
     - 50
     - 529
     - cut to 509
   * - 10
     - 46
     - 505
     - 54
     - 533
     - cut to 505

Depth 8 is the largest at which a full bank drains within one slice. At
depths 9 and 10 the walker cuts full banks. A stream cut at the full
``STREAM_BUDGET`` then ends at cycle ``DRAIN_CYCLES`` + ``OUT_DELAY`` + 17 +
``STREAM_BUDGET`` = 576, which is cycle 0 of the slice after next. That is
577 drain cycles, one over the goal, so those depths need a budget one
lower if the goal is to hold.
