SRAM clock gating (release 1.1)
===============================

Release 1.0 drew 97.1 mW a partition and 589.8 mW over the block on the
bench's ``workload`` run. The sign-off power report of the partition
(``power/instances.tsv``) put 42.0 mW on the 3.5 mW that each SRAM adds for
the IR check and 55.1 mW on Liberty power, of which the 12 SRAMs took
41.5 mW of dynamic power. Nearly all of that was clock-pin energy, because
every SRAM took a clock edge on every cycle, while each is written or read
on about one cycle in seven on the workload.

We gave each SRAM a clock gate of its own in ``tmux_bank``, opened when its
SRAM is written or read at the next edge (commit 5650790). Chip enable,
write enable, address and data are as before, so no output changes. The
gates are placed beside their SRAM clock pins after global placement and
the tree is built through them (62d8f2b). The partition now draws
61.1 mW and the block 373.7 mW in run signoff-clean-6, against the
goals of 80 and 490 mW.

Power before and after
----------------------

Dynamic power by group from each level's ``power/instances.tsv``
(``scripts/power_breakdown.py``), mW. Release 1.0 is the partition's run
part-signoff-4, whose layout signoff-clean-2 rebuilt byte for byte. The
release 1.0 top and ECO runs were not broken down by group, and their build
is no longer on the machine, so only their totals are given.

.. list-table::
   :header-rows: 1

   * - Group
     - ``tmux_part`` 1.0
     - ``tmux_part`` 1.1
     - ``tmux_part_eco`` 1.1
     - ``tmux_top`` 1.1
     - ``tmux_top_eco`` 1.1
   * - SRAM
     - 41.48
     - 5.65
     - 5.65
     -
     -
   * - Clock tree buffers
     - 4.81
     - 4.57
     - 4.57
     - 1.77
     - 1.77
   * - Clock gates
     - 0.49
     - 0.61
     - 0.61
     -
     -
   * - Flops
     - 5.14
     - 5.21
     - 5.21
     - 4.09
     - 4.09
   * - Data logic
     - 1.56
     - 1.39
     - 1.39
     - 1.34
     - 1.34
   * - Leakage
     - 1.66
     - 1.66
     - 1.66
     - 0.01
     - 0.01
   * - Liberty total
     - 55.14
     - 19.08
     - 19.09
     - 7.21
     - 7.21
   * - SRAM addition (12 x 3.5) or partitions (6 x level power)
     - 42.0
     - 42.0
     - 42.0
     - 366.51
     - 366.51
   * - ``power_mw``
     - 97.14
     - 61.08
     - 61.09
     - 373.72
     - 373.73
   * - Goal
     - 80
     - 80
     - 80
     - 490
     - 490

The release 1.0 totals of the other configurations are 97.14 mW for
``tmux_part_eco``, 589.81 mW for ``tmux_top`` and 589.82 mW for
``tmux_top_eco`` (``runs/signoff.csv`` of release 1.0), of which 6.99 mW is
the top's own Liberty power. The top's report gives each partition at its
own signed-off power, outside the groups.

The SRAMs' clock edges fall from every cycle to about one in seven on the
workload (the writes and reads of the ``workload`` run below over its 9,850
cycles and 72 SRAMs). That is about a third of the plan's estimate of 0.4,
because the workload averages about 0.07 stubs a cycle on each link against
the limit of 0.2.
The clock-tree buffers hardly change: the 12 gates replace 12 leaf buffers
that release 1.0 hung on the SRAM pins, and their clock pins load the tree as
those buffers did.

The ECO revision adds the crossing cap inside the allocator and changes no
clock, so its power follows the base's within 0.01 mW.

Walker-loop enable paths
------------------------

Bit 8 of the walker's next address ends at the enable of the clock gate of
the SRAM that it names, one more endpoint of the walker loop, with no timing
exception. From the partition's sign-off setup report at SS in ``func``
(``timing/func/SS/sta.tsv``) of signoff-clean-6, the worst path into each of
the 12 gates:

.. list-table::
   :header-rows: 1

   * - Gate (``g_quad[q].g_bank[b].u_bank.g_half[h]``)
     - Start of the worst path
     - Slack (ps)
   * - ``g_quad[0].g_bank[1].u_bank.g_half[1]``
     - ``g_quad[0].u_walker.cut_crossing[1]``
     - 129.0
   * - ``g_quad[2].g_bank[1].u_bank.g_half[1]``
     - ``g_quad[2].u_walker.cut_crossing[3]``
     - 152.0
   * - ``g_quad[2].g_bank[1].u_bank.g_half[0]``
     - ``g_quad[2].g_bank[1].u_bank.g_half[1]/rd_out[8]``
     - 159.2
   * - ``g_quad[1].g_bank[0].u_bank.g_half[1]``
     - ``g_quad[1].g_bank[0].u_bank.g_half[0]/rd_out[8]``
     - 160.7
   * - ``g_quad[0].g_bank[0].u_bank.g_half[1]``
     - ``g_quad[0].u_walker.cut_crossing[1]``
     - 161.8
   * - ``g_quad[2].g_bank[0].u_bank.g_half[0]``
     - ``g_quad[2].g_bank[1].u_bank.g_half[1]/rd_out[8]``
     - 164.6
   * - ``g_quad[1].g_bank[0].u_bank.g_half[0]``
     - ``g_quad[1].g_bank[0].u_bank.g_half[0]/rd_out[8]``
     - 166.6
   * - ``g_quad[1].g_bank[1].u_bank.g_half[1]``
     - ``g_quad[1].g_bank[0].u_bank.g_half[0]/rd_out[8]``
     - 168.0
   * - ``g_quad[0].g_bank[0].u_bank.g_half[0]``
     - ``g_quad[0].u_walker.cut_crossing[1]``
     - 176.5
   * - ``g_quad[2].g_bank[0].u_bank.g_half[1]``
     - ``g_quad[2].u_walker.cut_crossing[3]``
     - 186.2
   * - ``g_quad[0].g_bank[1].u_bank.g_half[0]``
     - ``g_quad[0].g_bank[0].u_bank.g_half[0]/rd_out[8]``
     - 225.5
   * - ``g_quad[1].g_bank[1].u_bank.g_half[0]``
     - ``g_quad[1].u_walker.cut_crossing[2]``
     - 247.7

The plan's budget for this endpoint was 437 ps of the 779.4 ps period,
about 340 ps of slack. Through the SRAM the worst slack is 159.2 ps, about
180 ps less. ``make part-enable-paths`` reports every gate's paths in full
from the final partition of signoff-clean-6, read here with sign-off's own
SS parasitics (``ENABLE_SPEF``). Its path from
``g_quad[2].g_bank[1].u_bank.g_half[1]`` read bit 8 to the enable of
``g_half[0]`` gives the same 159.2 ps, and splits as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Budget (ps)
     - Measured (ps)
   * - Gate clock ahead of the SRAM clock (SRAM pin 222.0 late, gate pin 161.4 early, less 13.7 of pessimism removal)
     - 35
     - 46.9
   * - SRAM clock to ``rd_out[8]``
     - 240
     - 239.8
   * - Select and next-address logic with its wire (five cells, two of them inverters added by repair)
     - 95
     - 241.5
   * - Gate setup (``ICGx8DC``, enable slew 52 ps)
     - 30
     - 72.1
   * - Uncertainty (the derate is inside each delay above)
     - 37
     - 20.0
   * - Slack
     - about 340
     - 159.2

The logic from the read data to the enable is where the budget went. It
was counted as two cells, but after placement it is ``AOI21xp5`` (51.0 ps,
with a 113 ps output slew), ``AOI22xp5`` (32.2), two inverters from
repair (53.0 and 50.2) and ``OAI21xp5`` (43.3). Repair had no reason to
upsize them, because the path meets with 159 ps. The gate's setup at the
slow corner is also over twice the 30 ps that the budget took. The crossing
cap does not touch this path, so the reserve is left as it is.

The worst enable path of all starts at the walker's register that marks a
cut crossing, which the budget did not count, and still has 129.0 ps in
sign-off. The same report reads 123.6 ps for it (from ``cut_crossing[4]``,
not ``cut_crossing[1]``) and 145.7 ps for the second worst, against 152.0
in sign-off. The two timers differ here, not the Liberty. Sign-off's copy
of the sequential Liberty differs from the kit's only in the condition of
one falling ``CLK`` to ``GCLK`` arc of each clock gate cell, which matters
only where a gate is held open, and each timer gives the same figures with
either file.

Both paths pass an ``AOI322xp5`` whose ``A1`` and ``B1`` are driven by one
net (``_048614_`` in quad 0 and ``_048904_`` in quad 2). The layout tool
times two inputs on one net as switching together, while sign-off's timer
takes the table of ``B1`` alone. At the same input slew and load the report
gives ``_048614_`` 47.9 ps from ``B1`` against 42.4 ps in sign-off's timer
(40.4 ps in the kit's table before the 5% derate), and ``_048904_`` 55.3 ps
against 49.2 ps. ``cut_crossing[1]`` enters ``_048614_`` at ``A2``, which
shares no net, so it is the worst path in sign-off and not in the report.
Three other enables whose worst path starts at a cut crossing register
differ by 4.8 to 6.3 ps for the same reason. With the layout tool set to
time each input alone, the report gives sign-off's figures within 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Enable of
     - Sign-off (ps)
     - Report (ps)
     - Report, inputs timed alone (ps)
   * - ``g_quad[0].g_bank[1].u_bank.g_half[1]``
     - 129.0
     - 123.6
     - 128.9
   * - ``g_quad[2].g_bank[1].u_bank.g_half[1]``
     - 152.0
     - 145.7
     - 151.9
   * - ``g_quad[2].g_bank[1].u_bank.g_half[0]``
     - 159.2
     - 159.2
     - 159.2

On the other paths that start at an SRAM the report is within 0.5 ps of
sign-off but for one. From the read data of ``g_quad[1].g_bank[0]`` half 0
to its own gate's enable it gives 164.5 ps against 166.6 ps, because the
layout tool credits the common clock path only up to the last shared
buffer's output, 2.1 ps short of the gate's clock pin. We keep the report
as it is, since it is the more cautious reading, and the figures that
sign-off judges are those above.

SRAM clock pins in the tree
---------------------------

The project's clock-tree script keeps the 12 SRAM clock pins of the
partition among its sinks. From ``check_clock_tree.tcl`` on the final
partition of signoff-clean-6:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-clean-2)
     - Release 1.1 (signoff-clean-6)
   * - Insertion at SS, limit 280 ps
     - 232.6 ps (an SRAM pin)
     - 223.6 ps (a register)
   * - Skew at SS, limit 60 ps
     - 34.9 ps
     - 24.4 ps
   * - SRAM clock pins at SS
     - latest sinks
     - 207.7 to 214.0 ps, registers 199.2 to 223.6 ps
   * - Insertion at FF
     - 154.6 ps
     - 148.0 ps
   * - Skew at FF
     - 27.0 ps
     - 17.2 ps
   * - SRAM clock pins at FF
     -
     - 133.8 to 140.7 ps, registers 130.8 to 148.0 ps

Flat timing of both levels (``make top-flat``) gives the whole die 473.4 to
508.5 ps at SS (skew 35.1 ps, 43.7 ps in release 1.0) and 318.4 to 356.2 ps
at FF (skew 37.8 ps, 44.5 ps before), each partition 25.65 ps at SS and
18.12 ps at FF.

In release 1.0 the latest sink at SS was an SRAM clock pin, hung on a leaf
buffer after the tree. Through the gates the SRAM pins now arrive among the
registers, and the partition's skew falls from 34.9 to 24.4 ps at SS.

Flops that rarely change
------------------------

We also looked for flops whose data rarely changes but which still take a
clock on every cycle. From the first layout's ``power/instances.tsv`` (dev run
part-gating-1), 2,682 flops have no clock gate and take 4.58 mW in their
clock pins, with about 2.42 mW in the leaf buffers that drive them. The
largest group is the link input registers (stub and tag, 1.55 mW), enabled
by ``link_valid``; the rest are the walker's header registers (0.35 mW),
the write data registers (0.38 mW), the walker's lane (0.27 mW), the header
select (0.24 mW), the register bus end (0.18 mW), the lane feed's slot
registers (0.50 mW) and the drop-row registers (0.30 mW). All together they
would save about 3 to 4 mW a partition.

We gated none of them in this release. The link input registers are the
port registers whose mean clock arrival is the reference of the link input
budget, so a gate in front of them moves that reference, and the goal is met
with a margin of about 19 mW without them. The finding stands here for a
later release. The layout's repair also upsized the 12 SRAM gates to the
kit's x8 and x6p67 gates, whose clock pins load the tree about 1.2 mW more
than the smallest gate would; we left that too.

Assertions
----------

Three assertions in the quad's scope of ``tmux_part`` hold each gate to
its SRAM's use: a write always finds the gate open (``a_gate_write``),
the walker takes read data only from an SRAM whose gate was open in the
cycle before (``a_gate_taken``), and a gate opened for a read outside a
write is followed by the walker taking that SRAM's data (``a_gate_used``).

The last two were first written with ``$past`` and ``|=>``. Both failed in
the simulator used by sign-off in cycles where a trace taken in mid-cycle
showed the gate open, while the four-state simulator passed the same runs.
We rewrote them against registered copies of the gate enable, which both
simulators pass on the bench's 11 runs.

The sign-off command counts no covers, so we counted them in a copy of the
RTL built by the simulator with ``--coverage-user``. That option refused the
walker's ``chain`` inside the ``##1`` sequence of ``c_gate_chain_moves``, so
the copy has the cover in registered form (``read_other`` of the cycle before,
``read`` and ``chain`` in this one); the other covers are as in the RTL. The
simulator sums the hits of one cover over all its instances (72 for each
half's covers and 36 for the bank's), so the counts below do not show that
every instance was reached. All 11 bench runs passed in the copy.

.. list-table::
   :header-rows: 1

   * - Run
     - Write
     - Read
     - Chain moves
     - Bank idle
   * - ``workload``
     - 48,977
     - 48,977
     - 1,944
     - 17,035
   * - ``full``
     - 55,296
     - 55,296
     - 1,944
     - 14,310
   * - ``resets``
     - 50,538
     - 41,590
     - 1,830
     - 23,828
   * - ``markers``
     - 42,250
     - 32,023
     - 1,172
     - 18,064
   * - ``uneven``
     - 24,894
     - 24,894
     - 972
     - 11,646
   * - ``edges``
     - 10,576
     - 10,576
     - 0
     - 8,087
   * - ``burst``
     - 7,324
     - 7,324
     - 77
     - 6,287
   * - ``regs``, ``lockreset``, ``counters``
     - 219, 48, 0
     - 219, 48, 0
     - 0
     - 1,245, 336, 1,314
   * - ``apbreset``
     - 0
     - 0
     - 0
     - 0

In ``resets`` and ``markers`` more entries are written than read. We traced
them with a probe on every quad's SRAM writes and walker reads, in a copy of
the bench top run with the bench's seed. It gives the same totals as the
cover counts, and no entry is read twice or read without a write. In
``resets`` 8,948 entries stay unread. The first core reset, at timeline
cycle 101 of slice 1, cuts the walk of slice 0 in bank 0 after 846 of its
5,039 entries, so 4,193 are never read, and it discards the 912 entries of
slice 1 already in bank 1. The second, taken with the APB reset at cycle 428
of slice 3, discards the 3,842 entries of slice 3 in bank 1 after slice 2's
walk had read all of its bank. One entry, a stub of slice 7 taken in its
early window, stays unread only because the run ends after slice 6's packet.
In ``markers`` 10,227 entries stay unread. Each relock abandons the slice
that was filling bank 1, 4,075 entries at the first and 5,072 at the second,
while the walks in progress read every entry. The other 1,080 belong to
slice 2 in bank 0, still filling when the run ends. No walk is cut by the
deadline or an overrun in either run. Every unread entry is one that the
interface lets go, and doc/interface.rst now says what becomes of an entry
written before a core reset or a relock. The probe is not kept in the
project, and its checks for double reads and reads without a write were
never seen to fail on a bad input.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Outcome
   * - part-gating-1 (dev)
     - 62d8f2b
     - partition routed, setup +42.5 ps, hold +8.0 ps, 61.1 mW
   * - signoff-clean-3
     - baab044
     - stopped after ``rtl`` failed at ``tmux_part``
   * - signoff-clean-4
     - 16a7099
     - cut off when the machine shut down, 21 partition checks passed
   * - signoff-clean-5
     - 74d4c4b
     - stopped in the partition's sign-off, 23 checks passed
   * - signoff-clean-6
     - f3d8fa5
     - SIGNOFF PASS at all four configurations (runs/clean_signoff.rst)

The ``rtl`` check of signoff-clean-3 reads the design with the assertions
left out and keeps the module boundaries. The gate checks then read the
gate enables by a hierarchical name into ``tmux_bank`` outside any property,
which the reader refused across the kept boundary. The bank now brings its
gate enables out on a port (``clocked``) that only the checks read
(16a7099). The synthesized netlist did not change.

We stopped signoff-clean-5 when a trial showed that the sign-off command
fails a pending row under which nothing fails::

    fail pending/*: nothing fails under the pending row tmux_part:design: remove the row

``signoff/pending`` still listed the four ``power_mw`` goals as open, and
with the goals met the ``goals`` check would have failed at every level.
The list was emptied (f3d8fa5) and signoff-clean-6 started from a fresh
clone of that commit.
