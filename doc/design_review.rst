Kittentails-TMUX design review
==============================

The plan was reviewed before design work by working concrete cases through
it. Cases R1 to R18 come from the first round and S1 to S3 from the second.
T1 and T2 come from the review of the restructured allocation loop, which
was read against the requirements and the plan alone. U1 and U2 come from the
review of release 1.1's SRAM clock gating, which worked the change through the
workload, a bank swap, a chain that changes SRAM, a change of crossing,
truncation, resets of each clock alone and in mid-walk, a relock, scan shift
and the overrun cut. A1 to A5 come from the review of release 1.2's area
recovery, which recomputed the outline against the die and cell-area
limits, the 2:1 rule, the channels and the pin counts, and worked the
restitch through scan shift and function at SS and FF, gated and ungated
leaves, the top's two clocks and the ECO's frozen chains. B1 is the fault
that the bench's new ``apbreset`` parts found in the APB slave, and B2 to B7
come from the review of its repair, which worked APB and core resets alone,
together and back to back through every phase of an access and of the reset
handshake, a random power-up state, a slow ``core_clk`` and the masked
outputs. Every fix is in the specification. Testbench runs are named by their test (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Each quad holds 461 stubs, 35 in five crossings and 22 in the rest, with different crossings per quad, and lock-step crossings then need 630 stream cycles, so the packet ends about 712 cycles after its slice.
     - Serious
     - Header beats first, then each quad streams its whole slice in its own slot, so only the largest quad total counts (64 + D cycles).
     - ``workload``, ``uneven``, both with drain cycles of at most 576
   * - R2
     - A crossing-0 stub in the marker's first cycle reaches the allocator at +2 but the swap strobe reaches the partition at +4, so the stub is dropped as late.
     - Serious
     - Each bank has an acceptance window decoded from timeline levels, open from 4 cycles before its slice.
     - ``edges``, swap assertion and its cover
   * - R3
     - A short core reset during an APB read clears the acknowledge toggle, so the read completes with stale data, and after an odd number of clears a core reset makes a phantom clear.
     - Serious
     - Receivers follow the synchronized toggle in reset, an access overlapping a core reset ends with ``pslverr``, and the core reset has a minimum length (completed by S3).
     - ``apbreset``
   * - R4
     - The top leaves reset two cycles before the partitions, so a crossing-0 marker in between starts a slice that the partitions never see and the whole slice is late.
     - Serious
     - One reset pipeline of equal depth to every core register, timeline sent as levels, markers ignored until all registers are out of reset.
     - ``lockreset``, release in each of 32 cycles around a crossing-0 marker
   * - R5
     - A marker 4 cycles early moves the bank swap but not the walk deadline, so the allocator overwrites entries that the walker still reads.
     - Serious
     - Free-running timeline locked by the first good marker, later markers only compared and counted, relock only by register at cycle 571.
     - ``markers``
   * - R6
     - The crossing cap adds 120 to 150 ps in series to the allocation loop against 60 ps kept, and a flag per row costs about 260 of the 300 cells allowed.
     - Serious
     - SRAM write registered a cycle later, cap gating only table, pointer and truncation updates, 150 ps kept on those paths, kept decide module, spare cells by each allocator.
     - ECO trial on the first placed base, slack of the routed base on those endpoints
   * - R7
     - Stacked SRAM pairs leave a logic band of 183 x 54 um for 12,800 flops, 72 to 77% dense before growth, while the SRAM band is mostly empty.
     - Serious
     - Tables and walker in a column between each quad's SRAM pairs, every band at most 65% after growth, outline from placed area.
     - placement density map, global-route congestion
   * - R8
     - Strip registers on short local branches clock at 440 to 480 ps, 140 to 180 ps ahead of partition registers, over the 120 ps limit.
     - Serious
     - Strip branches padded to arrive with the partitions' sinks, within 646 ps.
     - ``make top-flat``, clock sinks of the flat layout at SS and FF
   * - R9
     - With the old drain, pre-pass, header and latency overheads only 494 stubs fit in 576 cycles, against 512 in a bank.
     - Minor
     - Pre-pass removed and the overhead derived as 64 cycles at depth 8, so 512 fits, and otherwise the walker cuts at the last whole crossing.
     - ``full``
   * - R10
     - A light slice's walk ends at cycle 102 and a stub of that parity at cycle 150 meets a bank with no defined state.
     - Minor
     - The acceptance windows of R2.
     - ``edges``
   * - R11
     - A quad that finishes early shows X or stale SRAM data in its slot, which differs between RTL and netlists.
     - Minor
     - Slots that are not valid are all zeros.
     - ``edges``, and every run checks invalid slots
   * - R12
     - The kit's SRAM model ORs a write into the old entry, so from the third slice a reused entry reads the OR of two stubs.
     - Minor
     - Project model of the SRAM in which a write replaces the entry, named as the macro's model for sign-off.
     - ``full``, three slices through each bank
   * - R13
     - Link enables read 0 for two cycles after a core reset, so the first stubs are dropped without a count.
     - Minor
     - Link enables reset to all enabled, and the first accepting cycle is stated.
     - ``lockreset``
   * - R14
     - A bank takes at most about 620 allocations a slice, so a truncation count never passes about 110 and the saturation at 255 is never reached.
     - Minor
     - Saturation excluded from the base revision's coverage with that reason, tested in the ECO revision.
     - ``cap`` run of the ECO revision's bench (``make eco-bench``), one link taking a crossing to 453 stubs and its count to 255
   * - R15
     - Mirrored lane pins need y0 + H = 24 mod 48 nm on M4 and 32 mod 64 nm on M6, which no y0 meets.
     - Minor
     - Lane pins on M4 only, south row snapped.
     - floorplan check, top router DRC
   * - R16
     - About 290 per-link nets would run along the 12 um centre channel, against about 437 M4 and M6 tracks less the trunk and straps.
     - Minor
     - Drop counters and link enables inside the partitions behind a register bus, about 213 wires at most.
     - top global route, no overflow
   * - R17
     - The walker loop left out the SRAM's 50 ps hold padding, the partition clock share had no margin, and flop count and cell area were low.
     - Minor
     - Walker loop about 450 ps, partition clock 280 ps with SLVT buffers, counts derived again.
     - placement density map, clock skew script
   * - R18
     - Each SRAM counts about 7 mW in the IR run, 3.5 mW from Liberty and 3.5 mW added.
     - Minor
     - None. Kept, since the required 3.5 mW must hold at any SRAM activity, so the drop is judged at higher power.
     - IR check
   * - S1
     - The top's IR check sees no partition current, so the M7 grid passes unloaded.
     - Serious
     - The top's IR run loads each partition with its own signed-off power and fails when a partition has none.
     - IR check, and the top's goal of at least 252 mW over the partitions
   * - S2
     - Link and output delays had no stated clock reference, while the tree delays the port registers by about 600 ps.
     - Serious
     - Port delays count from the mean clock arrival at the port registers at each corner, and integration gets that latency and its tolerance as a requirement on the deserializer and receiver clocks.
     - ``make top-flat``, port registers within 30 ps of their mean
   * - S3
     - After an odd number of transfers a reset of the sending side alone clears its toggle while the receiver holds 1, which reads as a phantom clear or request.
     - Serious
     - Each side's reset state crosses to the other and echoes back, the receiver follows the toggle while it sees the sender in reset, and the sender clears its toggle only after the echo.
     - ``apbreset``, ``resets``
   * - T1
     - The first routed base kept 63.2 ps at SS behind the truncate decision, because the selected count was a 36:1 lookup after the grant and the enable fanned out to 36 rows of 19 bits. The crossing cap tried on it missed setup by 381.5 ps.
     - Serious
     - Each head decides in its own kept module from a registered count of its row and a registered bank-full flag, ahead of the grant. Table rows sit behind clock gates, layout repair keeps 150 ps at each decision, and the cap's spares stand beside each decision.
     - ``make part-cap-slack``, the ECO trial (``make eco-part eco-timing eco-equiv``), ``make cycle-match``, the head-count assertion
   * - T2
     - A reset or clear now loads a row's tail with the bank pointer, so the first stub of a crossing after a clear writes another back pointer to the SRAM than before.
     - Minor
     - None. That back pointer belongs to the crossing's oldest entry, which ends the crossing, so the walker never follows it and no output changes.
     - ``make cycle-match``, 0 mismatches in every run
   * - U1
     - With the SRAM clock gates hung on leaf nets after the tree, the SRAM pins arrive at about 635 ps at SS against the 646 ps limit, leave 25 ps of the partition's 60 ps skew for the registers, and need 15 to 20 ps more hold padding at every SRAM input at FF.
     - Medium
     - The gates are placed at their SRAM clock pins before the tree is built, and the tree ends at each gate and balances the gate's delay and wire against the registers. The partition's 280 ps include the gate.
     - ``make part-checks`` (SRAM pins among the sinks at SS and FF), ``make top-flat``, hold at FF in sign-off. In signoff-clean-6 the SRAM pins arrive at 207.7 to 214.0 ps among registers at 199.2 to 223.6 ps (SS), partition skew 24.4 ps, die insertion 508.5 ps
   * - U2
     - The walker loop's gate enable budget took 30 ps for uncertainty and derate, but 20 ps of uncertainty and 5% of the 335 ps data path is about 37 ps.
     - Minor
     - Budget set at 437 ps of 779.4, about 340 ps left.
     - the enable paths in the sign-off setup report at SS. In signoff-clean-6 the worst path from an SRAM's read data to a gate enable has 159.2 ps of slack, and the worst enable path (from the walker's cut-crossing register) 129.0 ps (runs/sram_clock_gating.rst)
   * - A1
     - At 147.96 x 191.28 um the core with its 0.54 um inset is 27,937 um\ :sup:`2`, so 9,150 um\ :sup:`2` of cells, 90 of taps and 8,427 of SRAMs give 63.2%, over the ceiling, while the next height step (150.12 um) breaks the 28,500 um\ :sup:`2` limit.
     - Serious
     - The outline is derived from the inset core: 549 rows (148.23 um) by 192.24 um, 28,496 um\ :sup:`2`, with the south row's origin at 6.21 um so that its mirrored lane pins stay on track at a height that is not a multiple of 2.16 um.
     - ``make part-checks`` (utilization), the floorplan check, sign-off ``goals`` (die and cell area), the top's router DRC
   * - A2
     - A walk over all leaves of the top would mix the APB and core clocks, and a stitch from an APB leaf into a core leaf is 200 to 300 ps short of hold at FF.
     - Medium
     - The restitch runs clock by clock, and the APB flops keep chain 29 of their own.
     - ``make scan-check`` (all 30 chains traced and shifted), hold in ``shift`` at FF in sign-off and flat timing
   * - A3
     - Taking out about 6,000 non-SLVT buffers raises the SLVT share by about a tenth.
     - Medium
     - The SLVT check is among the checks of the release.
     - ``scripts/check_slvt_share.tcl`` on both levels
   * - A4
     - A gated and an ungated leaf that tie at SS are about 14 ps apart at FF, so a join ordered by SS arrival can miss hold at FF by about 12 ps.
     - Medium
     - The walk judges each step between leaves by FF arrivals, late capture against early launch, with the common clock path counted once.
     - hold at FF in ``func`` and ``shift`` in sign-off and flat timing, and the hold-buffer count by class (``make hold-buffer-count``)
   * - A5
     - The plan's expected figures had arithmetic slips: 62,840 less 6,000 is 56,840 instances, 6,000 buffers are about 350 um\ :sup:`2`, and each quad column narrows by about 0.96 um.
     - Minor
     - Figures corrected in the plan. The measured figures replace them in the specification and the area record.
     - runs/area_recovery.rst
   * - B1
     - The slave saw ``apb_rst_n`` only from the fourth low edge, through the synchronizer. An access set up at the second low edge was sent and ended with the abandoned access's answer (``ID`` read 0x201), and a ``RELOCK`` held through the reset was sent twice, so two slices lost their packets.
     - Serious
     - The port level holds the slave and masks its outputs from the first low edge. A held write sent before the reset ends with ``pslverr`` and is not sent again, a held read is sent again, and no request is sent while an answer is owed.
     - ``apbreset``, ``make apb-reset-check``
   * - B2
     - An answer-owed flag left set with nothing owed, as a random power-up leaves it, was cleared only by an answer or a core reset, so after an APB reset alone no access was ever sent again.
     - Serious
     - The core echoes the APB reset only once the register bus has answered every request it took, and the echo clears the flag.
     - ``make apb-reset-check`` (the case with the flag set and nothing owed hangs without the fix)
   * - B3
     - An asynchronous fall of ``apb_rst_n`` inside the registers' setup window can send a held write while the slave state misses it, so the write is sent again after the reset.
     - Medium
     - None in the RTL. The fall must meet the input timing of the other APB signals, as the interface and the integration notes state, and the constraints time it as an APB input. The plan had both resets asynchronous. Only the rise may now come at any time.
     - sign-off ``slack`` and ``crossings`` on the top (``apb_rst_n`` timed against ``apb_clk``)
   * - B4
     - The outputs are no longer cycle-identical to the first synthesized RTL: 28 mismatches in ``apbreset`` and 1 in ``resets``.
     - Medium
     - None. The reference has the fault of B1, which lets a port take and end transfers while the logic behind it is in reset. The differences are listed by window, and every other edge of every run still matches.
     - ``make cycle-match`` (fails on a mismatch outside a listed window, or a window without one)
   * - B5
     - A write that the slave had ended with ``pslverr`` on a core reset, unseen by the master because an APB reset fell, ends with ``pslverr`` after the reset without being sent, which the interface did not describe.
     - Minor
     - The interface counts such an access as in progress at the reset.
     - ``make apb-reset-check`` (a held write with ``apb_rst_n`` falling 3 edges after ``core_rst_n``)
   * - B6
     - With ``core_clk`` at 45 ns, a held read whose request the core refused on seeing the APB flag left the answer owed and never ended.
     - Minor
     - Fixed by B2: the refused request is never answered, so the echo does not wait for it and clears the flag.
     - ``make apb-reset-check`` (nine phases of a 45 ns ``core_clk``, refused at the 40 ns phase)
   * - B7
     - The interface claimed that an access in progress is carried out at most once (a held read is carried out twice) and gave exact release edges that an asynchronous rise or a slow core moves.
     - Minor
     - The interface says a write in progress is carried out at most once, and gives the release as the eighth high edge at the functional ``core_clk``, the ninth for an asynchronous rise, later with a slow core.
     - ``make apb-reset-check`` (release edges at the functional ``core_clk``)
