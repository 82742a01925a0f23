# Kittentails-TMUX

Kittentails-TMUX is the stub time-multiplexer of a tracker back-end aggregator
ASIC. It takes 55-bit stubs from 72 front-end link deserializers, sorts them
by bunch crossing into ping-pong SRAM event banks, and sends one packet per
period slice of 18 crossings to the track-finding boards on a 1,024-bit
valid-only output. It is built in ASAP7 at 1.283 GHz as six copies of one
hardened partition (`tmux_part`: 12 links, 3 quads, 12 SRAMs of 256 x 64)
under a top level (`tmux_top`).

![Routed top level](doc/figures/tmux_top_route.png)

_Routed top level: six partitions, the clock trunk and the top's control logic
in the centre channel, the packer and output registers in the east strip
(the layout of run top-signoff-5 in runs/runs.csv, drawn at commit 855c2ba)._

## Status

The partition `tmux_part` is signed off: its whole sign-off run gives
**SIGNOFF PASS** (run part-signoff-4, commit f91eff1). The top level
`tmux_top` is signed off too: **SIGNOFF PASS** (run top-signoff-5, commit
855c2ba), with the partition's passing run under its `levels` check.
Both levels therefore give SIGNOFF PASS, and the project's own checks pass
on the same layouts. This is the base revision. The RTL is frozen at commit
f91eff1; every bench run of the frozen RTL matches the first synthesized RTL
(commit eda8899) at every clock edge (runs/cycle_match.rst).

The allocation loop was restructured before this freeze, so that the
crossing cap fits: each FIFO head decides truncation in its own kept module
from a registered count of its row, ahead of the grant
(runs/alloc_restructure.rst, review cases T1 and T2). The routed base keeps
199.5 ps at SS at every truncate decision (at least 150 ps required). The
crossing-cap ECO, run on the routed base, is equivalent to the patched RTL,
adds or moves no cell (36 spares and 12 decision drivers rewired) and meets
timing: setup +38.0 ps at SS, hold +6.1 ps at FF.

The ECO revision (the cap of 160 entries per crossing and quad bank) is
signed off at the partition: run eco-part-signoff-1 (commit 90e586e) gives
**SIGNOFF PASS** with the patched RTL and bench, whose `cap` run takes
crossings past the cap and a truncation count to saturation, and its frozen
check finds no cell added, moved or resized. The ECO revision's top is **not
signed off**: in run eco-top-signoff-2 (commit 1987b73) all 29 other checks
pass, `levels` on the partition's ECO run included, but the command's
`frozen` check refuses a start equal to the final layout, and the top's
layout is unchanged. That item stands in `signoff/pending` as a `tool:` row,
and `make eco-top-signoff` compares the revision's top DEF with the base's
byte for byte in its place. Run again with that row (eco-top-signoff-3,
commit cf738ba) the top gives SIGNOFF OPEN: 30 checks pass and `frozen` is
open (runs/eco_signoff.rst). `make handoff` writes
both revisions' GDS and databases and the ECO cell count.

Open:

- The ECO revision's top, as above (`tmux_top_eco:frozen`, a `tool:` row).
- The DRC deck samples a fifth of each level's windows. A sampled top run
  once found a partition fault that the partition's own sample missed
  (runs/part_sram_strap_clearance.rst); its fix was checked on every SRAM
  pin edge, but no run covers every window.
- `make signoff` as one whole run from a clean checkout was not made; its
  parts were run here on the same sources.
- In the ECO revision a mutant of a truncation counter bit survives in the
  partition instance that sign-off names (`dut.u_part5`), because the `cap`
  run takes only partitions 0 to 3 past the cap. The run needs a capped
  crossing in that partition too.

Weaknesses that the checks pass over: the bench leaves the order among the
links of one quad within one crossing unchecked (the interface leaves it
free); the overrun cut, the `LOST` counters and the saturation of the drop
counters cannot be reached at `FIFO_DEPTH` 8, and the truncation counter
saturates only in the ECO revision's `cap` run; mutant survivors sit in the
APB reset handshake, one synchronizer stage, the walker's clears and the
truncation rows' reset; the per-head count registers are checked by
assertion and simulation, with no formal proof. Paths through the SRAMs rest
on the kit's typical-only SRAM view, derated by 10%, so every figure that
includes them is an estimate.

## Targets and results

Figures from the sign-off command's runs (part-signoff-4 and top-signoff-5), and
from the project's own checks where the command does not measure the
target. The whole-block rows come from flat timing of both routed levels
(`make top-flat`, commit 855c2ba).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 779.4 ps | partition +44.6 ps, top +92.5 ps, flat +38.2 ps | sign-off `slack`; flat timing |
| Hold at SS and FF | 0 ps | partition +4.2 ps (FF), top +14.0 ps (FF), flat +4.5 ps (FF) | sign-off `slack`; flat timing |
| Modes | `func`, `shift` | both timed at SS, TT and FF | sign-off `corners`, `slack` |
| APB clock | 100 MHz, asynchronous | 10 ns, crossings bounded | sign-off `crossings`, `constrained` |
| Uncertainty, derates | 20/300 ps setup, 10 ps hold, 5% OCV | as limited | sign-off `sdc` |
| Link input, output, APB delays | 340 ps, 310 ps, 4 ns | as limited, from the mean clock arrival at the port registers (476 ps at SS, 330 ps at FF) | sign-off `sdc`, `clocks` |
| Clock insertion | at most 646 ps | 519 ps at SS, 364 ps at FF | flat timing |
| Clock skew | 60 ps in a partition, 120 ps overall | 36.7 / 43.8 ps at SS, 28.4 / 44.5 ps at FF | flat timing; `scripts/check_clock_tree.tcl` |
| SLVT share | at most 28% | partition 8.2%, top 4.4% | `scripts/check_slvt_share.tcl` (`make part-checks top-slvt`) |
| Partition utilization | 63% | 62.7% | sign-off `placement` |
| Channels | at most 12 um | 11.664 and 11.88 um | `scripts/check_floorplan.tcl` |
| Layers | M1 to M6 partition, M1 to M7 top | as limited | sign-off `routing` |
| Static IR drop | 3% (1.5% a level), 3.5 mW a SRAM | partition 0.47%, top 1.09%, with each partition loaded at its own 97.1 mW | sign-off `ir` |
| Drain of a slice | at most 576 cycles | 564 (workload), 525 to 576 over all runs | bench `FIGURE drain_cycles` |
| Size | about 52,000 a partition, 30,000 top, 340,000 placed | 63,254 a partition placed (48,591 synthesized), 15,149 top, 394,673 placed in all | sign-off `size`, `placement` |
| Crossing-cap reserve | at least 150 ps | 199.5 ps | `scripts/check_cap_slack.tcl` (`make part-cap-slack`) |
| ECO | at most 300 cells a partition, signed off | 0 cells added or moved (48 rewired), equivalent, setup +38.0 ps, hold +6.1 ps | runs/alloc_restructure.rst; sign-off `frozen` (eco-part-signoff-1); top not signed off |

`FIFO_DEPTH` is 8. Trial synthesis at depth 8 gave 49,915 cells, 4% under
the estimate of 52,000 a partition. Depths 9 and 10 come nearer in count,
but their longer drain window leaves a stream budget under 512 entries (509
at depth 9), so the walker would cut a full bank (the throughput table in
the specification's section on the sizing parameter). Depth 10 also missed
timing in synthesis by about 90 ps.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): the function checks of the sign-off command with mutants, both levels from synthesis through detailed routing with their CI checks and equivalence, the early sign-off and the floorplan check |
| `make bench` | every testbench run in the simulator |
| `make flow` | synthesis and placement of both levels, with their pictures |
| `make part-gds top-gds` | both levels through clock tree, routing and fill to GDS |
| `make handoff` | the hand-off views in `build/handoff`: GDS, databases, netlists, SPEF and SDC of both levels, the partition's LEF and Liberty at SS, TT and FF, and the same of the ECO revision with its cell count in `build/handoff/eco` |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on both levels and the project's own checks |
| `make cycle-match` | every bench run on the current and the reference RTL, compared at every clock edge |

The tools are listed, with their versions and the step each one runs, in
[tools/README.rst](tools/README.rst). The sign-off command `signoff` judges
the result; the project configures it in `signoff/` and writes no check of
its own in its place. The layout scripts use OpenROAD's commands, the
pictures come from OpenROAD, and KLayout streams the GDS.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the SRAM macro and the clock gate cell |
| `model/` | reference model, the bench's scoreboard |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts by level |
| `tools/` | synthesis scripts and the tools' command lines |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/`, `tests/` | the project's own checks and their fault tests |
| `doc/` | specification, interface, integration notes, design review, flow notes |
| `runs/` | run table and run records |
