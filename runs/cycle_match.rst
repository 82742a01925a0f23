Cycle match against the reference RTL
=====================================

The reference is the RTL of commit ``eda8899``, the first that passed every
bench run, and the RTL that the back-end flow then synthesized from committed
sources (earlier trial syntheses ran on sources still being written). Its
commit is kept in ``tests/cycle_match/reference_commit``. ``make
cycle-match`` builds the current and the reference RTL side by side under the
bench (modules renamed ``cur_*`` and ``ref_*`` inside a wrapper named
``tmux_top``), drives both from every bench run and compares every output
at every edge of ``core_clk`` and ``apb_clk``.

First run, current RTL at ``9952b8a`` (the reference itself plus the bench
and flow changes), all ten runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Core edges
     - APB edges
     - Mismatches
   * - workload
     - 9,850
     - 768
     - 0
   * - uneven
     - 2,971
     - 231
     - 0
   * - edges
     - 4,273
     - 333
     - 0
   * - full
     - 5,132
     - 400
     - 0
   * - burst
     - 18,273
     - 1,425
     - 0
   * - markers
     - 5,748
     - 448
     - 0
   * - lockreset
     - 25,023
     - 1,951
     - 0
   * - apbreset
     - 14,824
     - 1,156
     - 0
   * - resets
     - 5,696
     - 444
     - 0
   * - regs
     - 33,038
     - 2,577
     - 0

The run took 4 min 49 s. The comparison was seen to fail once: with
``LAST`` forced high on every data beat of a local copy of the packer, the
``uneven`` run stopped at core edge 1,359 with ``CYCLE MISMATCH`` and the
script ended with ``CYCLE MATCH FAIL``.

Run at the first RTL freeze
---------------------------

The RTL changed twice after the reference: the assertions start only after
a reset held for eight cycles (``21802d2``), and the raw resets of the scan
bypass pass a gate of their own (``a12a2b1``). Neither may change an output.
The run at commit ``f554f21``, whose RTL is the frozen ``a12a2b1`` and whose
bench holds the later tests, matched in every run with no mismatch:

.. list-table::
   :header-rows: 1

   * - Run
     - Core edges
     - APB edges
     - Mismatches
   * - workload
     - 9,850
     - 768
     - 0
   * - uneven
     - 2,971
     - 231
     - 0
   * - edges
     - 4,273
     - 333
     - 0
   * - full
     - 5,132
     - 400
     - 0
   * - burst
     - 18,286
     - 1,426
     - 0
   * - markers
     - 5,735
     - 447
     - 0
   * - lockreset
     - 25,023
     - 1,951
     - 0
   * - apbreset
     - 24,414
     - 1,904
     - 0
   * - resets
     - 5,707
     - 445
     - 0
   * - regs
     - 33,038
     - 2,577
     - 0

Run at the second RTL freeze
----------------------------

The allocation loop was then restructured for the crossing cap (commit
``85a689c``, with a comment corrected in ``f91eff1``): one truncate decision
and one count register per FIFO head, the head's table row registered in its
FIFO, and each table row behind a clock gate (``alloc_restructure.rst``).
The run at commit ``ad3d195``, whose RTL is the frozen ``f91eff1``, matched
in every run, with the same edge counts as at the first freeze and no
mismatch. A row's tail that a reset or clear now loads reaches the SRAM as
the back pointer of a crossing's oldest entry, which the walker never
follows, so no output differs.

::

    +test=workload: CYCLE MATCH core edges 9850 apb edges 768 misses 0
    +test=burst: CYCLE MATCH core edges 18286 apb edges 1426 misses 0
    +test=regs: CYCLE MATCH core edges 33038 apb edges 2577 misses 0
    reference eda8899c5a29995d1a7740cabf713f79402263e1, current ad3d195
    CYCLE MATCH PASS

Run after the APB reset repair
------------------------------

The APB slave now takes ``apb_rst_n`` at the port from its first low edge
(``ae8fc46``, apb_reset.rst). The reference has the old slave, so the two
differ wherever the reference's late reset shows at a port. The script now
takes windows of edges from ``tests/cycle_match/differences``: a run passes
when every mismatch lies in one of its windows and every window holds at
least one mismatch. The run at commit ``e591530``, which also holds the core's answered echo of
the APB reset:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock
     - Edges
     - Mismatches
     - What differs
   * - apbreset
     - ``apb_clk``
     - 1,182 to 1,378
     - 6
     - held accesses into an APB reset, which the reference ends with
       ``pready`` at the third or fourth low edge
   * - apbreset
     - ``apb_clk``
     - 1,909 to 1,996
     - 4
     - accesses set up after the fall, which the reference ends at the
       fourth edge with the abandoned ``STATUS`` read's answer
   * - apbreset
     - ``core_clk``
     - 26,685 to 26,702
     - 18
     - the header beats of the slice packet that the reference's second
       ``RELOCK`` loses
   * - resets
     - ``apb_clk``
     - 340
     - 1
     - an abandoned read's answer, which the reference drives on ``pready``
       at the third low edge

::

    +test=lockreset: CYCLE MATCH core edges 25023 apb edges 1951 misses 0
    +test=apbreset: CYCLE MATCH core edges 28942 apb edges 2257 misses 28, all in the 3 listed windows
    +test=resets: CYCLE MATCH core edges 6839 apb edges 533 misses 1, all in the 1 listed windows
    +test=regs: CYCLE MATCH core edges 33038 apb edges 2577 misses 0
    +test=counters: CYCLE MATCH core edges 42440 apb edges 3310 misses 0
    CYCLE MATCH PASS

The nine other runs matched with no mismatch. With the window of ``resets``
left out of the list, that run failed::

    +test=resets: CYCLE MATCH core edges 6839 apb edges 533 misses 1, FAIL 1 outside the listed differences (first at apb edge 340), 0 listed windows without a mismatch
    CYCLE MATCH FAIL

The first window of
``apbreset`` and the window of ``resets`` lie in parts of the bench that
existed before, where the old slave's ``pready`` during the reset met a
master that had dropped or was still holding the access. The locked bench
accepted it then, and the interface now forbids it.
