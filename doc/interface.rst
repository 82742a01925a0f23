Kittentails-TMUX interface
==========================

This is what can be seen at the ports and registers of ``tmux_top``, the
whole block, and at the ports of its hardened partition ``tmux_part``. The
testbench and the reference model are written from this page and from the
specification. Numbers given here are exact unless a range is stated.

Parameters and derived numbers
------------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``FIFO_DEPTH``
     - 8 (legal 2 to 10)
     - stubs held per link, head register included
   * - crossing
     - 32 cycles
     - one bunch crossing in ``core_clk`` cycles
   * - slice
     - 576 cycles
     - 18 crossings, numbered 0 to 17
   * - ``EARLY_CYCLES``
     - 4
     - a bank's window opens this many cycles before its slice
   * - ``DRAIN_CYCLES``
     - 4 x ``FIFO_DEPTH`` + 6 = 38
     - cycles after a slice in which its bank still takes writes
   * - ``OUT_DELAY``
     - 8
     - from the drain's end to the first header beat at the output
   * - ``STREAM_BUDGET``
     - 576 - ``EARLY_CYCLES`` - ``DRAIN_CYCLES`` - 21 = 513
     - stubs one quad can send for a slice
   * - ``LOCK_DELAY``
     - 2
     - cycles from the lock marker to the first stub that the lock covers
   * - ``RESET_RELEASE``
     - 6
     - edges from the end of a core reset to the first input taken

Cycle numbering
---------------

Every core input is sampled at the rising edge of ``core_clk``. "A stub at
edge T" means ``link_valid`` is 1 at that edge. Timing below is given in the
port frame: the timeline cycle of edge T is the slice cycle (0 to 575) that
the marker assigns to that edge.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.283 GHz (779.4 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``link_valid``
     - in
     - 72
     - core
     - bit i: link i presents a stub
   * - ``link_stub``
     - in
     - 3960
     - core
     - bits 55i+54 to 55i: stub of link i, opaque
   * - ``link_bx``
     - in
     - 432
     - core
     - bits 6i+5 to 6i: tag of link i, bit 5 slice parity, bits 4:0 crossing
   * - ``mark_valid``
     - in
     - 1
     - core
     - crossing marker, in the first cycle of each crossing; timed like the links (340 ps)
   * - ``mark_bx``
     - in
     - 6
     - core
     - the marker's tag, same layout as ``link_bx``
   * - ``out_valid``
     - out
     - 1
     - core
     - a beat is on ``out_data``
   * - ``out_data``
     - out
     - 1024
     - core
     - beat, see below; all zeros when ``out_valid`` is 0
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - apb (fall)
     - APB reset, active low; rises at any time (see Resets)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - apb
     - AMBA APB3 slave
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - apb
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - error response, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - core
     - scan shift enable; also opens every clock gate; static in functional use
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 30
     - core
     - chain inputs; chains 0 to 23 run through partitions (4p to 4p+3 in partition p), 24 to 29 through the top
   * - ``scan_out``
     - out
     - 30
     - core
     - chain outputs

In functional use ``scan_en`` and ``scan_mode`` are 0.

Links, quads and partitions
---------------------------

Link i (0 to 71) belongs to partition p = i / 12 and to die quad
q = i / 4. Die quad q is quad q mod 3 of partition q / 3. Partitions 0 to 2
form the north row and 3 to 5 the south row, west to east. Within a quad,
link j (0 to 3) is link 4q + j.

Link input
----------

A stub at edge T is handled by the first rule that applies:

1. Core in reset (see Resets), or the link disabled in ``LINK_ENABLE``:
   ignored, nothing counted.
2. Crossing field (``link_bx[4:0]``) of 18 or more: dropped, counted in
   ``TAG_ERRORS`` of the link.
3. The window of the bank of its parity closed at the timeline cycle of
   edge T: dropped, counted in ``LATE`` of the link.
4. The link FIFO holds ``FIFO_DEPTH`` stubs: dropped, counted in
   ``OVERFLOW`` of the link.
5. Otherwise it is queued and reaches the allocator.

Each dropped stub increments exactly one counter.

Timeline and markers
--------------------

After reset the timeline is unlocked. The first marker whose crossing field is
below 18, at an edge where the core is out of reset, locks it: that edge is
timeline cycle 32 x crossing of a slice whose parity is ``mark_bx[5]``. The
slice number (8 bits, wrapping) is set to the parity at lock and increments
at every slice boundary, so its bit 0 is always the parity. It is free until
the first lock after a core reset. A marker with a
crossing field of 18 or more while unlocked is ignored and not counted.

While locked, a marker is expected at every edge whose timeline cycle is a
multiple of 32, with tag {parity, cycle / 32}. Each of these is one marker
error: an expected marker missing; a marker at an edge where none is
expected; an expected marker with a wrong tag. Marker errors increment
``MARK_ERRORS`` and set ``STATUS.MARK_ERROR``. They never move the timeline.

Writing 1 to ``CTRL.RELOCK`` unlocks the timeline at the next edge whose
timeline cycle is 571, before the next window opens. Stubs and markers at
that edge already meet an unlocked timeline, so a stub there is late and a
marker there can lock again. A packet that has
started is always sent in full. The bank that was filling is abandoned, so
no packet is sent for it. The stubs stored in it and the stubs still in the
link FIFOs are discarded without a count. While unlocked the timeline keeps
counting, and markers are neither checked nor counted. The next marker with
a crossing below 18 locks again. A ``RELOCK`` written while unlocked has no
effect.

Acceptance windows
------------------

Bank p holds slices of parity p. For a slice of parity p, its window is open
from timeline cycle 576 - ``EARLY_CYCLES`` (572) of the slice before to cycle
575 of the slice itself. A stub of parity p at an edge outside that window is
late. Stubs of parity p at cycles 0 to 571 of a slice of the other parity are
therefore late, and so are all stubs while the timeline is unlocked.

A window counts only if the timeline was locked at its opening cycle (572).
The one exception is a lock by a crossing-0 marker: the window of that slice
counts as opened at the lock. Stubs at the lock marker's edge and the
``LOCK_DELAY`` - 1 edges after it are still treated as unlocked (late).

Write allocation
----------------

Each quad allocates at most one stub per cycle, and takes one in every cycle
in which any of its four FIFOs is not empty. Arbitration is round robin in
link order 0, 1, 2, 3, starting after the last link served. During the first
``DRAIN_CYCLES`` cycles of a slice, heads of the other parity (the slice that
just ended) are served before heads of the current parity. This arbitration
sets the order of a quad's stubs within one crossing, and order within one
link is kept.

An allocated stub of crossing c goes into bank p (its parity). If the bank
already holds 512 stubs of this slice, the stub is truncated: it is dropped
and the truncation count of its link and crossing (8 bits, saturating at 255)
increments. Otherwise it is stored, and the crossing's count increments.

Every stub queued while its window was open is allocated before
``DRAIN_CYCLES`` of the following slice.

Packets
-------

For every slice whose window counted, the block sends one packet, unless a
relock abandons the slice (see Timeline and markers) or a core reset comes
before the packet ends (see Resets). Its first
beat (header beat 0) is on the output at the edge whose timeline cycle is
``DRAIN_CYCLES`` + ``OUT_DELAY`` (46) of the following slice. ``SLICE`` in every beat is the
number of the slice whose stubs the packet carries. The packet is
18 header beats on consecutive cycles (crossing 0 to 17), then D data beats on
consecutive cycles, where D is the largest number of stubs any quad sends
for this slice (0 if none). The last beat of the packet has ``LAST`` set.
``out_valid`` is 1 on every beat of a packet and 0 otherwise. The output is
all zeros when ``out_valid`` is 0.

Beat layout of ``out_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Header beat
     - Data beat
   * - 56q+55 to 56q
     - slot of die quad q (q = 0 to 17)
     - quad header
     - ``{valid, stub[54:0]}``, all zeros when not valid
   * - 1008
     - ``HEADER``
     - 1
     - 0
   * - 1009
     - ``LAST``
     - last beat of the packet
     - last beat of the packet
   * - 1014 to 1010
     - ``CROSSING``
     - crossing of this header (0 to 17)
     - 0
   * - 1022 to 1015
     - ``SLICE``
     - slice number
     - slice number
   * - 1023
     - reserved
     - 0
     - 0

Quad header (56 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9 to 0
     - ``COUNT``: stubs of this crossing that the quad sends (0 to 512)
   * - 17 to 10
     - ``TRUNC0``: truncations of link 4q, this crossing
   * - 25 to 18
     - ``TRUNC1``: link 4q + 1
   * - 33 to 26
     - ``TRUNC2``: link 4q + 2
   * - 41 to 34
     - ``TRUNC3``: link 4q + 3
   * - 42
     - ``OVERRUN``: this crossing was cut; ``COUNT`` is 0
   * - 55 to 43
     - 0

Each quad streams its stubs in its own slot, in data beats 0, 1, 2 and on
without gaps: crossing 0 first, and within a crossing the newest stored stub
first. A crossing with no stubs takes no beat. A quad that has sent all its
stubs shows zeros in its slot for the rest of the packet.

Overrun. A quad sends crossing c whole only if the stubs of crossings 0 to c
together are at most ``STREAM_BUDGET``. From the first crossing that does
not fit, every later crossing of that quad is cut: its header has
``COUNT`` 0 and ``OVERRUN`` 1, and its stored count is added to the quad's
``LOST`` counter. The ``TRUNC`` fields keep their counts in a cut crossing.
With ``FIFO_DEPTH`` 8 a bank (512) always fits.

Register map
------------

Registers are 32 bits wide; unused bits read 0. Every access goes to the core
domain. An unmapped address ends with ``pslverr`` 1, reads 0 and has no
effect. A write to a read-only register is ignored without an error. All
counters are 16 bits, saturate at 65535 and are cleared by ``CTRL.CLEAR`` and
by a core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x544D5831
   * - 0x004
     - ``CTRL``
     - WO
     - bit 0 ``RELOCK``, bit 1 ``CLEAR`` (clears every counter and ``MARK_ERROR``); reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``LOCKED``, bit 1 ``MARK_ERROR`` (sticky), bits 15:8 current slice number
   * - 0x00C
     - ``MARK_ERRORS``
     - RO
     - marker errors
   * - 0x100 (p + 1) + 4k, k = 0 to 11
     - ``OVERFLOW``
     - RO
     - link 12p + k
   * - 0x100 (p + 1) + 0x40 + 4k
     - ``TAG_ERRORS``
     - RO
     - link 12p + k
   * - 0x100 (p + 1) + 0x80 + 4k
     - ``LATE``
     - RO
     - link 12p + k
   * - 0x100 (p + 1) + 0xC0
     - ``LINK_ENABLE``
     - RW
     - bits 11:0 enable links 12p to 12p + 11; reset 0xFFF
   * - 0x100 (p + 1) + 0xC4 + 4k, k = 0 to 2
     - ``LOST``
     - RO
     - stubs cut by overrun in quad 3p + k

An access has wait states (``apb_pready`` 0) while the request crosses to
the core domain and back, at most 16 ``apb_clk`` cycles when no reset
intervenes. A core reset alone keeps this bound, since an access that meets
it ends with ``pslverr`` 1 and is not held until the core is back. Accesses complete in order, one at a time. ``apb_prdata`` is 0
except in the last cycle of a read that ends without an error. The
partitions' clear address (0x100 (p + 1) + 0xFC) is not mapped on APB.

Resets
------

``core_rst_n`` is asynchronous at the port and synchronous inside.
``apb_rst_n`` may rise at any time, because the APB side leaves reset through
a synchronizer. Its fall is sampled directly at rising edges of ``apb_clk``,
so it must fall with the input timing of the other APB signals.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - 128 ``core_clk`` cycles and 8 ``apb_clk`` cycles
     - every core register: timeline (unlocked), FIFOs, banks' tables, counters, ``LINK_ENABLE`` (to 0xFFF), output (idle)
   * - ``apb_rst_n``
     - 8 ``apb_clk`` cycles and 16 ``core_clk`` cycles
     - the APB slave and its side of the crossing

The core reset lasts at least 8 ``apb_clk`` cycles because its indication
must cross to the APB side and back before the core's acknowledge toggle is
reset. The 128 ``core_clk`` cycles cover the same round trip when
``apb_clk`` is slowed in scan shift.

Core reset alone. Counting the first edge that samples ``core_rst_n`` low as
the first, ``out_valid`` is 0 from the seventh edge. A packet that has not ended by then is cut off
without its ``LAST`` beat. Every stub stored in either bank is discarded
without a count, so no packet is sent for a slice whose packet had not
started, whether its bank was still filling or draining. Link and marker
inputs are taken again from the
``RESET_RELEASE``-th edge, counting the first edge that samples
``core_rst_n`` high as the first; earlier ones are ignored. The timeline is then unlocked, so stubs are
late until a marker locks it. An APB access that ends while the APB side
sees the core in reset ends with ``pslverr`` 1 and has no effect. The APB
side sees the core reset from within 4 ``apb_clk`` cycles after
``core_rst_n`` falls until within 4 ``apb_clk`` cycles after the core inputs
are taken again. A request that was already in flight when the core reset
came is never carried out after it.

APB reset alone. Edges here are rising edges of ``apb_clk``. From the
first edge that samples ``apb_rst_n`` low, the slave sends no request to the
core and ends no access. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``
are 0 from the fall of ``apb_rst_n`` on. The slave leaves reset once the core
has answered every request that it took before the reset, and at the
earliest at the eighth edge that samples ``apb_rst_n`` high, counting the
first such edge as the first. With ``core_clk`` at its functional period the
answers come within the minimum reset, so it leaves at the eighth edge, or at
the ninth when the rise does not meet the input timing of the other APB
signals. With a slower ``core_clk`` it leaves later.

An access is in progress at the reset when, before the first low edge, the
slave had sent it to the core, or had ended it with ``pslverr`` because the
core was in reset, and the master had not yet seen it end. A write in
progress is carried out at most once. If the master drops an access in
progress, it is abandoned (a write may or may not have taken effect). If the
master holds it until ``apb_pready``, a write is not sent again and ends with
``pslverr`` 1 at the edge after the slave leaves reset. A held read is sent
again after the reset and ends with its own answer.

Any other access that the slave has not ended starts in the reset: its setup
phase is sampled at the first low edge or later, or before it while the
slave was not yet sending (still in an earlier reset, or waiting for an
answer owed). It waits, is sent to the core once after the reset, and ends
with its own answer. The bound of 16 wait states does not apply to it. A
master that drops it before the slave leaves reset abandons it unsent.

The slave sends no request while the answer to an earlier one is still owed,
so no access ends with the answer to another. The accesses that start after
the slave leaves reset keep the bound of 16 wait states at the functional
``core_clk``. The core keeps running, and no request, completion or clear is
ever made up by either reset.

Both together behave as the two alone.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, from the top's reset pipeline
   * - ``link_valid``, ``link_stub``, ``link_bx``
     - in
     - 12, 660, 72
     - links 12p to 12p + 11, same layout as at the top
   * - ``lane_in``
     - in
     - 348
     - six lanes from the west neighbour, lane n at bits 58n+57 to 58n
   * - ``lane_out``
     - out
     - 522
     - lanes 0 to 5: ``lane_in`` registered once; lanes 6 to 8: this partition's quads 0 to 2
   * - ``tl_locked``, ``tl_parity``, ``tl_cycle[9:0]``
     - in
     - 1, 1, 10
     - timeline levels; a register that samples them at edge T sees the timeline state of edge T
   * - ``tl_open[1:0]``
     - in
     - 2
     - bank p's window counts at edge T (lock, arming and relock applied by the top)
   * - ``tl_walk``
     - in
     - 1
     - walk level; rises at the column's walk start of a slice that gets a packet and falls at the slice's end
   * - ``reg_valid``, ``reg_write``, ``reg_addr[5:0]``, ``reg_wdata[15:0]``
     - in
     - 1, 1, 6, 16
     - register bus request, one cycle
   * - ``reg_rdata``
     - out
     - 16
     - read data, two cycles after ``reg_valid``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

A lane is 58 bits: bits 57:56 kind, bits 55:0 a slot. Kind 0 idle (slot
zero), 1 header (slot is a quad header), 2 stub with more to follow, 3 the
quad's last stub of this packet. If a partition register first samples
``tl_walk`` high at edge W, the partition's own lanes carry header 0 from edge
W + 3 (a register sampling ``lane_out`` at edge W + 3 sees it), header k at
W + 3 + k, and the first stub at W + 21. The walk reads the bank of the
parity opposite to ``tl_parity``. Bank p's tables are cleared when
``tl_open[p]`` rises, and the link FIFOs are emptied while ``tl_locked`` is 0.
The top raises ``tl_walk`` of the west column two edges and of the middle
column one edge before the east column's, so all 18 lanes reach the top
aligned.

The partition has no ``scan_mode`` port because it holds no synchronizer.

Partition register addresses (``reg_addr``): 0 to 11 ``OVERFLOW``, 16 to 27
``TAG_ERRORS``, 32 to 43 ``LATE``, 48 ``LINK_ENABLE``, 49 to 51 ``LOST``, and
a write to 63 clears the partition's counters.

ECO revision
------------

The ECO revision adds a cap of 160 stored stubs per crossing per quad bank
and slice. An allocated stub whose crossing already holds 160 stubs in its
bank is truncated exactly like a stub that finds the bank full: it is
dropped and counted in its link's ``TRUNC`` field for that crossing. So
``COUNT`` never exceeds 160 in the ECO revision. Everything else is as in
the base revision.
