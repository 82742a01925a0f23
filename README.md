# Kittentails-TMUX

Kittentails-TMUX is the stub time-multiplexer of a tracker back-end aggregator
ASIC. It takes 55-bit stubs from 72 front-end link deserializers, sorts them
by bunch crossing into ping-pong SRAM event banks, and sends one packet per
period slice of 18 crossings to the track-finding boards on a 1,024-bit
valid-only output. It is built in ASAP7 at 1.283 GHz as six copies of one
hardened partition (`tmux_part`: 12 links, 3 quads, 12 SRAMs of 256 x 64)
under a top level (`tmux_top`). Two revisions are delivered: the base, and
the ECO revision with the crossing cap of 160 entries per crossing and quad
bank, which awaits the track-finder firmware group's approval.

![Routed top level](doc/figures/tmux_top_route.png)

_Routed top level: six partitions, the clock trunk and the top's control
logic in the centre channel, the packer and output registers in the east
strip (drawn by `make top-route-picture` from the working build at commit
e591530, whose DEF is byte-identical to that of run signoff-clean-10)._

## Status

Since release 1.1 the APB slave has been repaired. It is held from the
first `apb_clk` edge that samples `apb_rst_n` low, a write that the master
holds through an APB reset is not carried out twice, and no access ends with
another's answer (runs/apb_reset.rst, design review B1 to B7). The top was
laid out again for it. The interface now states the APB reset in `apb_clk`
edges, and the fall of `apb_rst_n` must meet the input timing of the other
APB signals.

Both revisions of the repaired design give **SIGNOFF PASS** at both
levels on one set of layouts, though from three sign-off runs rather than
one `make signoff`. One `make signoff` from a fresh clone of commit 137aed4
(signoff-clean-10) gave **SIGNOFF PASS** at `tmux_part` (28 passed) and
`tmux_part_eco` (29 passed). At `tmux_top` every check passed but
`structure`, which failed on an entry of the unread-input list that the
repaired slave no longer needs. With that entry taken off (309a09a, the
configurations alone), `tmux_top` gave **SIGNOFF PASS** (29 passed) on the
same layouts. That run was stopped during `tmux_top_eco`, which then gave
**SIGNOFF PASS** (30 passed) in a run of its own on the same build at
commit 4a75b81. Every own check of both revisions passed, the ECO among
them with 0 cells added or moved and 48 rewired, and `make handoff` wrote
both revisions' views with its boundary and SDC checks passing
(runs/clean_signoff.rst). The release bars and DRC draws beyond the
sign-off's own have not been run on these layouts, so there is no release
after 1.1 yet.

Release 1.2's area recovery (runs/area_recovery.rst) is part of this
design. It gives back the area that release 1.1 spent on hold buffers and
redraws the outline at the specification's 63% utilization: a partition
falls from 62,840 to 55,941 placed instances, from 9,516 to 9,114 um2 of
cells and from 29,183 to 28,496 um2 of die, and the block's die from
213,325 to 208,276 um2.

Release 1.1 is commit f3d8fa5. It gates each SRAM's clock on its own
accesses, which takes a partition from 97.1 to 61.1 mW and the block from
589.8 to 373.7 mW on the bench's workload (runs/sram_clock_gating.rst). One
`make signoff` from a fresh clone of that commit (run signoff-clean-6) gave
**SIGNOFF PASS** at `tmux_part`, `tmux_top`, `tmux_part_eco` and
`tmux_top_eco`, the release bars passed on all four (runs/release.rst), and
24 clean DRC draws checked 100.0% of the partition's area and 96.2% of the
top's own area (runs/drc_draws.rst). It is rebuilt by checking out that
commit and running `make signoff`.

Release 1.0 is commit 02c1983 (run signoff-clean-2), with the SRAM clocks
ungated. It is rebuilt by checking out that commit and running `make
signoff`.

The ECO revision's top is the base top's DEF by construction, with its GDS
streamed from that DEF and the changed partition, so it has no layout check
of its own. Its `frozen` check judges the top's ports, netlist, clock tree
and logic against the base's routed netlist. Mutant survivors have a test or a written reason
(runs/mutant_survivors.rst).

`signoff/pending` is empty: every level meets every locked goal. What stays
open is one whole `make signoff` that passes without a commit between its
runs, then the release bars and the DRC draws of these layouts.

Weaknesses that the checks pass over:

- The partition's utilization is 62.7% against 63%, 55 um2 of cells in
  hand. A small change to the netlist ahead of hold repair moved the cell
  area by 30 to 70 um2 in the trials of runs/area_recovery.rst, so a later
  change can cross the limit.
- Hold at FF is +6.0 ps in the partition, and +3.3 ps at the top and in
  flat timing of both levels (scan input of chain 29 into the APB reset
  synchronizer), against +8.0, +11.7 and +8.9 ps in release 1.1.
- The fall of `apb_rst_n` must meet the APB input timing. An asynchronous
  fall inside the registers' setup window can send a held write twice
  (design review B3). An APB reset shorter than its minimum of 16
  `core_clk` cycles made up a request with `core_clk` at 45 ns, since
  the slave then clears its request toggle after the reset and the core can
  see that with the fall of the APB flag (runs/apb_reset.rst).
- The APB slave's answer-owed flag and the request term of the core's echo
  of the APB reset cannot act within the interface, since the echo follows
  the core's last answer, so faults that remove either pass every test. They
  stay in the laid-out RTL (one flop and a few gates) until the top is laid
  out again (runs/apb_reset.rst).
- The outputs differ from the first synthesized RTL in four windows of the
  `apbreset` and `resets` runs, where that RTL has the APB reset fault
  (tests/cycle_match/differences, runs/cycle_match.rst).
- The bench checks the order of stubs within each link, but not the round
  robin among a quad's links within one crossing, which the interface sets.
- In release 1.1's DRC draws 48 of the top's 610 own windows (3.8% of its
  own area, mostly along the east edge) were checked by no draw. Release
  1.2's and the current layouts have no draws beyond the sign-off's own.
- The overrun cut and the `LOST` counters cannot be reached at `FIFO_DEPTH`
  8. The drop counters' saturation needs about 66,000 cycles of drops on one
  link, more than the bench's time budget holds, so `OVERFLOW` above about 80
  and the saturation compare are not tested. The truncation counters
  saturate only in the ECO revision's `cap` run.
- Sixteen mutant survivors of release 1.0's two draws at both levels, and
  those of release 1.1's seed-0 draws but one, change nothing that the
  interface makes observable at the ports: redundant clears of the walker,
  reset values that a clear or a load overwrites before any read, logic that only the
  overrun cut reads, and the first of two synchronizer stages as seen
  through its own compare. Each has its cycle-level argument in
  runs/mutant_survivors.rst.
- Two of the top's survivors in signoff-clean-10, the APB reset handshake's
  leave state (#6) and the APB reset's test gate stuck at 1 (#19), release
  the slave before the edge that the interface now gives. `make
  apb-reset-check` fails on both, but the sign-off command runs its mutants
  against the locked bench alone, so they stay survivors.
- An SRAM write enable stuck at 1 (the top's mutant #18 in release 1.1)
  overwrites only entries already read. An RTL assertion catches it, but the
  sign-off command simulates mutants without assertions and the bench is
  locked, so it stays a survivor.
- The per-head count registers are checked by assertion and simulation, with
  no formal proof.
- Paths through the SRAMs rest on the kit's typical-only SRAM view, derated
  by 10%, so every figure that includes them, the SRAMs' power among them,
  is an estimate.

## Targets and results

Base figures come from the sign-off command's runs of signoff-clean-10
(`tmux_part` from commit 137aed4, `tmux_top` from the run on the same
layouts at 309a09a), and from the project's own checks in signoff-clean-10
where the command does not measure the target. The whole-block rows come
from flat timing of both routed levels. The ECO revision's figures come from
the sign-off of `tmux_part_eco` in signoff-clean-10, that of `tmux_top_eco`
on the same build at 4a75b81, and `make eco-checks` after it. Release 1.1's figures
are those of signoff-clean-6 and release 1.0's those of signoff-clean-2
(runs/clean_signoff.rst).

| Target | Limit | Base | ECO revision | Source |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 779.4 ps | partition +33.9 ps, top +88.1 ps, flat +38.5 ps | partition +33.1 ps, top +88.1 ps, flat +38.5 ps | sign-off `slack`; `make top-flat`, `make eco-checks` |
| Hold at SS and FF | 0 ps | partition +6.0 ps, top +3.3 ps, flat +3.3 ps (all FF) | partition +6.0 ps, top +3.3 ps, flat +3.0 ps (all FF) | sign-off `slack`; flat timing |
| Modes | `func`, `shift` | both timed at SS, TT and FF | same | sign-off `corners`, `slack` |
| APB clock | 100 MHz, asynchronous | 10 ns, crossings bounded | same | sign-off `crossings`, `constrained` |
| Uncertainty, derates | 20/300 ps setup, 10 ps hold, 5% OCV | as limited | same | sign-off `sdc` |
| Link input, output, APB delays | 340 ps, 310 ps, 4 ns | as limited, from the mean clock arrival at the port registers (487.5 ps at SS, 388.4 at TT, 336.8 at FF); the fall of `apb_rst_n` is an APB input | same | sign-off `sdc`, `clocks` |
| Clock insertion | at most 646 ps | 528.4 ps at SS, 370.9 ps at FF | same tree | flat timing |
| Clock skew | 60 ps in a partition, 120 ps overall | 38.8 / 42.8 ps at SS, 28.3 / 41.3 ps at FF | same tree | `scripts/check_clock_tree.tcl`; flat timing |
| SLVT share | at most 28% | partition 9.4%, top 4.6% (release 1.1: 7.8% and 4.3%) | 9.4%, 4.6% | `scripts/check_slvt_share.tcl` |
| Partition utilization | 63% | 62.7% (release 1.1: 62.6%) | 62.7% | sign-off `placement`; `scripts/check_utilization.tcl` |
| Outline (goal) | 28,500 um2 partition, 209,500 um2 top | 192.24 x 148.23 um (28,496 um2) and 645.408 x 322.704 um (208,276 um2); release 1.1: 29,183 and 213,325 um2 | same | sign-off `goals` |
| Partition cell area (goal) | 9,200 um2 | 9,114 um2 (release 1.1: 9,516 um2) | 9,114 um2 | sign-off `goals` |
| Channels | at most 12 um | 11.664 and 11.88 um | same | `scripts/check_floorplan.tcl` |
| Layers | M1 to M6 partition, M1 to M7 top | as limited | same | sign-off `routing` |
| Static IR drop | 3% (1.5% a level), 3.5 mW a SRAM | partition 0.62%, top 0.85% | partition 0.62%, top 0.85% | sign-off `ir` |
| Power on the workload (goal) | 80 mW a partition, 490 mW the block | 60.9 mW and 373.1 mW (release 1.1: 61.1 and 373.7 mW; release 1.0: 97.1 and 589.8 mW) | 60.9 mW and 373.1 mW | sign-off `power`, `goals` |
| Drain of a slice | at most 576 cycles | 564 (workload), 525 to 576 over all runs | same | bench `FIGURE drain_cycles` |
| Size | about 52,000 a partition, 30,000 top | 55,941 a partition placed (48,421 synthesized), 16,660 top (release 1.1: 62,840 and 15,879) | same cells | sign-off `size`, `placement` |
| Crossing-cap reserve | at least 150 ps | 205.1 ps | 107.4 ps left after the cap | `scripts/check_cap_slack.tcl` |
| ECO | at most 300 cells a partition | | 0 added or moved, 48 rewired, equivalent | `scripts/check_eco_cells.tcl`; equivalence |

`FIFO_DEPTH` is 8. Trial synthesis at depth 8 gave 49,915 cells, 4% under
the estimate of 52,000 a partition. Depths 9 and 10 come nearer in count,
but their longer drain window leaves a stream budget under 512 entries (509
at depth 9), so the walker would cut a full bank (the throughput table in
the specification's section on the sizing parameter). Depth 10 also missed
timing in synthesis by about 90 ps.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): the sign-off command's function checks with mutants, both levels through detailed routing with their CI checks and equivalence, the early sign-off and the floorplan check |
| `make bench` | every testbench run in the simulator |
| `make part-gds top-gds` | both levels from synthesis to GDS |
| `make handoff` | both revisions' hand-off views in `build/handoff`, with a manifest (doc/integration.rst) |
| `make signoff` | every level of both revisions from a clean checkout to GDS, the sign-off command on all four configurations and the project's own checks |
| `make drc-draws` | after `make signoff`, whose runs give seed 0: further DRC draws on both base levels and the shares checked of the partition and of the top's own area |
| `make cycle-match` | every bench run on the current and the reference RTL, compared at every clock edge |

The project needs the sign-off command `signoff`, which judges every result
and is configured in `signoff/`; the project writes no check of its own in
its place. Synthesis, layout, simulation and equivalence tools are listed
with their versions and the step each runs in
[tools/README.rst](tools/README.rst). The layout scripts use OpenROAD's
commands, the pictures come from OpenROAD, and KLayout streams the GDS.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macro and the clock gate cell |
| `model/` | reference model, the bench's scoreboard |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and hand-off scripts by level |
| `eco/` | the crossing cap as patches to the RTL and the bench |
| `tools/` | synthesis scripts and the tools' command lines |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/`, `tests/` | the project's own checks and their fault tests |
| `doc/` | specification, interface, integration notes, design review, flow notes |
| `runs/` | run table and run records |
