APB reset seen from the first low edge
======================================

The bench's ``apbreset`` run gained two parts: an access set up just after
``apb_rst_n`` falls while the answer to an abandoned read is still on its
way, and a ``RELOCK`` write that starts as a minimum-length APB reset falls
late in a slice and that the master holds until ``pready``. On the RTL of
commit ``c17e949`` the run failed in both parts:

::

    ERROR edge 24491: ID reads 0x00000201, expected 0x544d5831
    ERROR edge 25003: LINK_ENABLE[0] reads 0x00000fff, expected 0x501
    ERROR edge 25375: LINK_ENABLE[0] reads 0x00000fff, expected 0x501
    ERROR edge 26109: packet of slice 4 missing: out_valid 0 where its first header beat is due
    BENCH FAIL: 4 errors (0 in the bench's own expectations)

Cause
-----

``apb_rst_n`` reached the slave only through the two-flop synchronizer and
one more register, so the slave was reset from the fourth edge that sampled
the port low. In the three edges before, it sent every access whose setup
phase it saw, and its wait state ended with whatever answer came next. The
read of ``ID`` set up at the second low edge therefore ended with the
abandoned ``STATUS`` read's answer (0x201), and a write set up there was
reported done and never carried out. After the reset the slave sent any
access with ``psel`` high, so a ``RELOCK`` that the master had held through
the reset was sent a second time and a second slice lost its packet.

Holding the slave from the first low edge alone does not end it: a write
sent one or two edges before the fall and held by the master loses its
answer to the reset and is then sent again.

Fix
---

Commit ``ae8fc46``:

- The port level resets the slave's state from the first low edge and masks
  ``apb_pready``, ``apb_pslverr`` and ``apb_prdata``, so that an answer
  registered at the edge before the fall never ends an access. Release still
  goes through the synchronizer and the reset-flag handshake with the core,
  at the eighth edge that samples the port high.
- A held-write flag, kept through the reset, marks a write that was sent
  before the first low edge and that the master still holds. It ends with
  ``pslverr`` after the reset and is not sent again. A held read is sent
  again, since a read has no effect in the core.
- An answer-owed flag, also kept through the APB reset and cleared by a core
  reset, holds back every request until the answer to the last one has
  come.
- The fall is timed as an APB input (4 ns input delay, hold at 0), and
  ``apb_rst_n`` left the reset entry of the sign-off crossing list. The
  sign-off command's crossing check on the working build's top passed with
  the note that an input timed against a clock is taken as synchronous.

A review of the repair then found that an answer-owed flag left set with
nothing owed, as a random power-up state leaves it, was cleared only by an
answer or a core reset, so after an APB reset alone the slave sent nothing
more. With a 45 ns ``core_clk`` the same hang followed a request that the
core refused because it already saw the APB reset. Commit ``e591530`` makes
the core echo the APB reset flag from a register of its own, only once the
register bus holds no request that it took and has not answered, and the
echo clears the flag. The other findings of that review are rows B3 to B7 of
the design review.

After both fixes every bench run passes, ``apbreset`` among them:

::

    SUMMARY 9 marker errors, 4 locks, 1 unlocks, 22 core resets, 189 APB accesses (10 abandoned, 18 error responses), 132 reads checked, 45 directed, at most 9 APB wait states
    BENCH PASS

Own check
---------

``make apb-reset-check`` runs the slave and its reset against a core-side
responder in 528 cases:

- minimum-length APB resets placed from five edges before to two edges after
  an access's setup, reads and writes, held and dropped, with answers that
  arrive within the reset, after its rise and after the slave leaves reset;
- accesses set up between the first low edge and the release and dropped
  there, which must never reach the core;
- a write or read held through a minimum core reset while ``apb_rst_n``
  falls 0 to 8 edges after ``core_rst_n``. At 3 edges the slave's
  ``pslverr`` for the core reset is masked by the fall (B5), and the write
  must still end with ``pslverr`` after the reset, sent once;
- nine phases of a 45 ns ``core_clk`` with an APB reset of its minimum of 16
  core cycles, with answers after 6 and after 250 core cycles. At the 40 ns
  phase the core sees the APB flag together with the request and refuses it
  (B6). At the others it takes the request just before the flag, and with
  the late answer the slave stays in reset until that answer has come. The
  held read must end with its own answer in every case;
- an APB reset alone with the answer-owed flag set and nothing owed (B2);
- 400 random cases from a fixed seed: kind, setup edge (six edges before
  the fall to the release), hold or drop within the reset, answer latency (2
  to 250 core cycles), reset length (8 to 12 cycles), and a minimum core
  reset at a random edge in a quarter of them. Each must keep the
  interface's rules: a held access ends, an access that ends without
  ``pslverr`` ends with its own answer, ``pslverr`` comes only from a core
  reset or a held write sent before the reset, a write reaches the core at
  most once, and an access started and dropped in the reset never does.

Besides each case's outcome, every request that the slave sends between the
first low edge and the release is a violation. A scratch run of the same
random cases with 5,000 draws also passed. The check passes on the repaired
RTL, and three planted faults in tests/cases each fail it:

::

    1580 accesses, 1518 requests at the core, 0 violations
    APB RESET PASS: 528 cases
    3788.30 ns: request for 0x080 sent at low edge 1
    APB RESET FAIL: 131 of 528 cases
    APB reset check caught a slave that ignores the port level
    case 117 held read at core_clk 45 ns, phase 40 ns, latency 6: refused by the core, ended at no edge, FAILED; never ended; ...
    APB RESET FAIL: 15 of 528 cases
    APB reset check caught a slave that keeps an owed answer through an APB reset
    case 102 write held through a core reset, apb_rst_n falling 3 edges after core_rst_n: ended at high edge 31 with pslverr 0, sent twice, its pslverr masked at the fall, FAILED; write reached the core twice; ...
    APB RESET FAIL: 6 of 528 cases
    APB reset check caught a slave that forgets a write that it had ended at a core reset

The random cases alone catch each of the three (88, 3 and 4 of them fail).

Further trial faults were made in a scratch copy of the current RTL and not
kept:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - release one edge late (one more register after the synchronizer)
     - 40 of 528 cases fail
   * - release one edge early (no register after the synchronizer)
     - 334 fail
   * - no held-write capture
     - 38 fail
   * - the echo sent without waiting for the core's answers
     - 22 fail
   * - no answer-owed gate on sending
     - passes
   * - the APB reset clearing the answer-owed flag
     - passes
   * - the echo without its request term (waiting only for the register bus)
     - passes

The last three survive because none of them can act within the interface.
Since ``e591530`` the slave leaves an APB reset only after the core's echo,
and the core echoes only once every request that it took has been answered,
so no answer is owed when the slave can send again, and a core reset ends
every answer. The answer-owed flag therefore never holds a request back. The
echo's request term covers the one cycle between a request and the register
bus's busy flag. An echo in that cycle is a single-cycle pulse that arrives
while the APB side is still in reset, because the reset lasts at least 16
core cycles, and the link state returns to waiting for the echo when the
pulse ends. The flag and the term stay in the RTL as it is laid out and
signed off, and cost one flop and a few gates. An earlier version of this
record gave both answer-owed faults as failing the 78-case check. At the
current RTL they pass it, for the reason above.

With the 45 ns ``core_clk``, a first version of the slow cases held
``apb_rst_n`` low for 8 ``apb_clk`` cycles, under two core cycles and below
the interface's minimum of 16. The core's echo then came after the slave's
reset had ended, the slave cleared its request toggle two edges before
dropping its flag, and the core, sampling both in one cycle, took a request
that nobody had sent. At the minimum length the echo came within the reset
in all nine phases, and no request was made up. Shorter resets are outside the interface and
not tested.

Not tested: an asynchronous fall inside the setup window, which the
interface excludes (B3), and a ``core_clk`` slower than its functional
period at other periods than 45 ns.

Cycle match
-----------

The reference RTL has the same fault, so the repaired RTL differs from it in
four windows, now listed in ``tests/cycle_match/differences``. Every other
run matches at every edge, and the script fails on a mismatch outside a
window or a window without one (runs/cycle_match.rst).
