#!/usr/bin/env bash
# Breaks copies of the final netlists in three ways and expects both the chain trace and the shift
# simulation to fail on each: a partition flop's scan input tied low, the scan inputs of two partition
# flops on different chains swapped, and two chains swapped where they enter a partition at the top.
# The simulation runs against the chains traced in the intact netlists.
set -euo pipefail
scan_dir=$1
part_netlist=$2
top_netlist=$3
work=$scan_dir/fault
rm -rf "$work"
mkdir -p "$work"
make=${MAKE:-make}

python3 - "$scan_dir" "$part_netlist" "$top_netlist" "$work" <<'PY'
import json
import re
import sys

scan_dir, part_netlist, top_netlist, work = sys.argv[1:]
chains = json.load(open(f"{scan_dir}/tmux_part/scan_chains.json"))


def scan_input(text, flop):
    start = text.index(f" {flop} (") if f" {flop} (" in text else text.index(f" {flop}  (")
    pin = text.index(".SI(", start)
    end = text.index(")", pin)
    return pin + 4, end


def set_scan_input(text, flop, net):
    begin, end = scan_input(text, flop)
    return text[:begin] + net + text[end:]


def net_of(text, flop):
    begin, end = scan_input(text, flop)
    return text[begin:end]


part = open(part_netlist).read()
cut_flop = chains[1]["flops"][1000]
swap_flops = (chains[1]["flops"][1000], chains[2]["flops"][2000])

# SCAN INPUT TIED LOW
tie = re.search(r"TIELOx1_ASAP7_75t_\w+ \S+ +\(\.L\(([^)]+)\)", part).group(1)
open(f"{work}/cut.v", "w").write(set_scan_input(part, cut_flop, tie))

# TWO LINKS SWAPPED ACROSS CHAINS
first, second = (net_of(part, flop) for flop in swap_flops)
swapped = set_scan_input(part, swap_flops[0], second)
swapped = set_scan_input(swapped, swap_flops[1], first)
open(f"{work}/swap.v", "w").write(swapped)

# CHAINS 4 AND 5 SWAPPED AT THE ENTRY OF THE SECOND PARTITION
top = open(top_netlist).read()
block = top.index("tmux_part u_part1 (")
pins = re.compile(r"\.scan_in\(\{([^}]*)\}\)")
match = pins.search(top, block)
bits = [bit.strip() for bit in match.group(1).split(",")]
bits[-1], bits[-2] = bits[-2], bits[-1]
top = top[:match.start(1)] + ",\n    ".join(bits) + top[match.end(1):]
open(f"{work}/entry.v", "w").write(top)

print(f"cut: {cut_flop} scan input tied to {tie}")
print(f"swap: {swap_flops[0]} on chain 1 and {swap_flops[1]} on chain 2")
print(f"entry: u_part1 scan_in[0] and scan_in[1] exchanged")
PY

# expect_failure NAME TOP NETLISTS HEADER TRACE_MESSAGE
expect_failure() {
  local name=$1 top=$2 netlists=$3 header=$4 message=$5
  if $make --no-print-directory scan-trace SCAN_TOP="$top" SCAN_NETLISTS="$netlists" SCAN_OUT="$work/$name" \
      > "$work/$name.trace.log" 2>&1; then
    echo "FAULT NOT CAUGHT: the chain trace passed the $name netlist"
    exit 1
  fi
  grep -q "$message" "$work/$name.trace.log" || { echo "FAULT NOT CAUGHT: no '$message' in the $name trace"; exit 1; }
  if $make --no-print-directory scan-shift SCAN_TOP="$top" SCAN_NETLISTS="$netlists" SCAN_OUT="$work/$name" \
      SCAN_HEADER="$header" > "$work/$name.shift.log" 2>&1; then
    echo "FAULT NOT CAUGHT: the shift simulation passed the $name netlist"
    exit 1
  fi
  grep "^FAULT" "$work/$name.trace.log" | head -3
  grep "^chain.* [1-9][0-9]* mismatches" "$work/$name.shift.log" | head -3
}

expect_failure cut tmux_part "$work/cut.v" "$scan_dir/tmux_part" "ends at TIELOx1"
expect_failure swap tmux_part "$work/swap.v" "$scan_dir/tmux_part" "chain 1: starts at scan_in\[2\]"
expect_failure entry tmux_top "$part_netlist $work/entry.v" "$scan_dir/tmux_top" "chain 4: starts at scan_in\[5\]"
echo "scan check caught all three broken netlists"
