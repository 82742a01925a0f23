Mutant survivors and the tests that answer them
================================================

The sign-off command's mutants check draws 30 mutants over all modules and 20
in control logic, and the benches must catch 26 and 14 of them. Seed 0 is
the draw of every whole sign-off run. We ran a second draw (``--seed 1``) at
both levels, wrote a test for every survivor that shows at the ports, and
ran both draws again on the changed bench (commit 31dbc55, bench of
``make bench``; ECO bench of 79f4617). The partition's two draws and the
top's seed 1 were run once more on the bench of commit 50c2fd9, and CI ran
the top's seed 0 there, with the same counts and survivors. The partition's mutants sit in
``dut.u_part5`` of the top-level bench.

.. list-table::
   :header-rows: 1

   * - Configuration, draw
     - Before (all, control)
     - After (all, control)
   * - ``tmux_top``, seed 0
     - 28/30, 18/20
     - 28/30, 18/20
   * - ``tmux_top``, seed 1
     - 27/30, 16/20
     - 28/30, 18/20
   * - ``tmux_part``, seed 0
     - 28/30, 15/20
     - 29/30, 16/20
   * - ``tmux_part``, seed 1
     - 27/30, 18/20
     - 28/30 (one set aside by the command), 19/20
   * - ``tmux_part_eco``, seed 0
     - 28/30, 15/20
     - 29/30, 16/20

APB reset repair
----------------

In signoff-clean-10 the partition caught 29/30 and 16/20 with the survivors
of release 1.1, and the top 26/30 and 18/20. The top's survivors are #6
(the handshake's leave state), #18 (an SRAM write enable stuck at 1) and #20
(the request toggle's second stage inverted), each with its reason below,
and a new one, #19: the test-mode gate of the APB reset stuck at 1, so that
the synchronized APB reset never acts. The port level still holds the slave
from the first low edge, but the slave then leaves reset as soon as
``apb_rst_n`` rises, without the handshake with the core. The locked bench bounds wait
states only from above and does not see the earlier release. The interface
now gives the release edge, and ``make apb-reset-check`` fails on a copy of
the RTL with this fault (78 of 78 cases) and on one with #6 (38 of 78,
release one edge early). The sign-off command draws its mutants against the
locked bench alone, so both still count as survivors.

Release 1.1
-----------

The SRAM clock gates changed ``tmux_bank`` and the walker, which changes the
seed-0 draws. In signoff-clean-6 the partition caught 29/30 and 17/20 and
the top 27/30 and 18/20. Every survivor but one is a survivor of release
1.0 with the reason given below (partition #9, #94, #95, #97; top #6, #20,
#95, #106). The ECO partition caught 29/30 and 16/20, with the partition's survivors
and #107 (walk bank resets to 1), and the ECO top 27/30 and 18/20 with the
top's survivors.

The new one is the top's #18, the write enable of one SRAM stuck at 1.
A read then also writes the write data register into the entry being read.
A walk follows pointers only to entries written in its own slice and reads
each of them once, so an entry overwritten after its read is read again
only after a later slice has stored into it anew, and no port shows the
change. The assertion ``a_write_only_stores`` in the quad's checks (commit
5e9264c) holds each SRAM's write enable to a store into that SRAM, and a
bench run with the RTL's assertions fails on this mutant (``workload``). The
sign-off command simulates its mutants on the RTL as read by synthesis,
without assertions, so it still counts #18 as a survivor. The bench is
locked for this release, and no port-level check can see the mutant.

New tests
---------

Each new check was seen to fail on a scratch copy of the RTL with the
mutant it answers, and to pass on the RTL.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Test
   * - truncation count bit 4 (partition, quad 17, row 12)
     - a count goes from 15 to 0, not 16
     - ``full``: one truncating slice of each bank sends 64 stubs into one crossing, so each link's count reaches 16
   * - a truncation row loads one count into every link (found by an intermediate draw)
     - links of a row read alike
     - ``full``: every truncation row has two links at 0
   * - ``OVERFLOW`` bit 6 (link 71)
     - a count past 64 reads wrong
     - ``burst``: two bursts of 60 cycles
   * - APB reset bypass gate stuck off
     - the APB side stays in reset in test mode
     - ``resets``: a phase with ``scan_mode`` 1 and ``scan_en`` 0, with an APB reset in it
   * - east timeline copy never sets its unlock flag
     - that copy locks on a marker one edge before the unlock
     - ``markers``: a good marker at cycle 570 of a relock
   * - ``TAG_ERRORS`` bit 15, bit 6 of its increment
     - high counts read wrong
     - new run ``counters``: 33,900 cycles of drops on every link with a marker on every edge, so each ``LATE``, ``TAG_ERRORS`` and ``MARK_ERRORS`` counter passes 32,768
   * - truncation count bit 4 in partition 5 (ECO revision)
     - as above, in the ECO bench
     - ``cap``: a crossing past the cap in every partition; partition 5 truncates 41 stubs of link 68 in crossing 12

Survivors that no port shows
----------------------------

These change nothing that the interface makes observable at the ports. The
argument for each is at cycle level, and each mutant was also applied to a
scratch copy of the RTL and passed the bench's runs (top seed 1 #22 and
partition seed 1 #19 rest on the draws alone).

- **APB reset handshake skips its leave state** (top, seed 0 #6). After an APB
  reset the slave leaves reset 2 to 3 ``apb_clk`` cycles sooner, so the first
  read after power-up takes 8 cycles instead of 11. The interface bounds the
  wait states from above only. Both ways clear the link flag at the same APB
  edge, and the first request toggle can change no earlier than the next APB
  edge, through the same synchronizer as the flag, so no request, completion
  or clear is lost or made up. This one does change the ports, within the
  interface's bounds.
- **Second synchronizer stage of the request toggle inverted** (top, seed 0
  #20). The core compares the toggle only with its own copy one edge older,
  so inverting it inverts both sides of the compare from the second edge on.
  The first edge falls in the power-up reset, which masks the compare for at
  least 128 cycles.
- **Walker not cleared when the walk level falls** (top, seed 0 #106;
  partition, seed 1 #25). The level stays high for exactly 535 cycles from the
  walk start. The headers take 18 cycles and a stream at most 512 reads, so
  the stream ends by cycle 531 of the walk and the clear loads what the
  registers already hold. A core reset clears them through the reset.
- **Pending crossings not cleared at the end of a stream** (top, seed 0 #95),
  **running total held through the headers** (top, seed 1 #102), **next
  crossing number with a bit stuck at 0** (partition, seed 1 #19). All three
  act only through the overrun cut, which cannot happen at ``FIFO_DEPTH`` 8:
  a bank holds at most 512 stubs and the stream budget is 513.
- **Partition timeline decoder without its reset** (top, seed 1 #103;
  partition, seed 0 #9). The top's timeline copies enter reset at the same
  edge, since the reset pipelines are of equal depth, so from the second
  reset edge the decoder's registers hold their reset values but for the old
  parity, which is read only together with the drain flag, 0 until the
  timeline locks.
- **Truncation row clock gate without the reset** (partition, seed 0 #94).
  The counts keep old values through a reset, but the same gate opens on the
  bank's clear when its window opens, which always comes before the first
  allocation and the first header read of that bank.
- **Walk bank follows the start bank during a walk, is loaded again at the
  walk start, or resets to 1** (partition, seed 0 #95 and #107, seed 1 #101).
  The start bank changes only at a slice boundary or a lock. The last read of
  a full bank is at cycle 571 at the latest, a relock unlocks at 571 and the
  earliest lock follows at 572, and the walker loads the start bank in every
  idle cycle before a walk starts.
- **Stream kept active until the walk level falls** (partition, seed 0 #97).
  No read, lane beat or lost event follows the last read, and one idle cycle
  before the next walk reloads every register that it reads.
- **Drain priority ends after cycle 31 in partition 2** (top, seed 1 #5).
  The old parity's backlog is at most what four FIFOs hold, and the quad
  takes one stub a cycle from the first drain cycle. With every FIFO of a
  partition-2 quad full at a slice end, the last old-parity grant came at
  cycle 31 with and without the mutant.
- **Bit 7 of a truncation count read as 0** (top, seed 1 #22). In the base
  revision a bank takes at most about 614 allocations a slice and stores
  512, so no count reaches 128. The ECO revision's ``cap`` run takes counts
  past 128 and to saturation.

The five seed-0 survivors of the partition survive in the ECO partition too,
for the same reasons.

Not reached
-----------

The overrun cut and the ``LOST`` counters cannot be reached at
``FIFO_DEPTH`` 8. The saturation of the drop counters needs about 66,000
cycles of drops on one link, about 7 s more than the bench's 40 s budget
allows with the other runs, so ``OVERFLOW`` above about 80, the saturation
compare and the upper halves of some ``LATE`` and ``TAG_ERRORS`` counters
stay untested.

A finding on the way
--------------------

At the edge where a relock unlocks (timeline cycle 571), the reference model
took stubs and markers as still locked, while the RTL takes them as
unlocked, which the interface's convention for the edge of a change supports.
The ``markers`` run kept its traffic quiet at that edge, so no run met the
difference. The model now unlocks before it takes that edge's inputs
(commit ba9581f), and the interface says so in as many words. The
``markers`` run puts a stub of the filling slice's parity at the unlock edge
of its first relock, expected late, and a crossing-0 marker at the unlock
edge of its second, which must lock. With the old model the run fails
(``LATE[5] reads 66, expected 65``, ``MARK_ERRORS reads 35, expected 36``);
with the new one it passes. A lock at that edge on the other parity, and a
marker of another crossing there, are not tested.
