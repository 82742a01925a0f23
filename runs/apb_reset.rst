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
responder in 78 cases: minimum-length APB resets placed from five edges
before to two edges after an access's setup, reads and writes, held and
dropped, with answers that arrive within the reset, after its rise and after
the slave leaves reset, and an APB reset alone with the answer-owed flag set
and nothing owed. It passes on the repaired RTL (``e591530``), and a copy in
which the slave ignores the port level fails 28 of the cases:

::

    236 accesses, 243 requests at the core, 0 violations
    APB RESET PASS: 78 cases
    1748.30 ns: pready 1, pslverr 0, prdata 0x0000e039 between the fall of apb_rst_n and the release
    3790.81 ns: request for 0x080 reached the core while the slave was in reset
    APB RESET FAIL: 28 of 78 cases

Without the echo's clear of the answer-owed flag (the RTL of ``37e1e3e``)
the last case fails: ``access never ended``.

Five further trial faults, made in a scratch copy and not kept, each failed
it as well: release one edge late, release one edge early, the APB reset
clearing the answer-owed flag, no held-write capture, and no answer-owed
gate on sending.

Not tested by a committed test: an access set up in the reset that the
master drops before the slave leaves reset, a ``core_clk`` slower than its
functional period (nine phases of a 45 ns clock ended every held read in a
scratch simulation of the review, not kept), a write ended with ``pslverr``
on a core reset and hidden by an APB reset (B5), and an asynchronous fall
inside the setup window, which the interface excludes (B3).

Cycle match
-----------

The reference RTL has the same fault, so the repaired RTL differs from it in
four windows, now listed in ``tests/cycle_match/differences``. Every other
run matches at every edge, and the script fails on a mismatch outside a
window or a window without one (runs/cycle_match.rst).
