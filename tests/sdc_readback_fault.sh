#!/usr/bin/env bash
set -euo pipefail
sdc=$1
netlist=$2
spef=$3
part_lib=$4
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# One link input without its delays, and a constraint on a port that the netlist lacks
grep -v -F 'get_ports {link_stub[5]}]' "$sdc" > "$work/tmux_top.sdc"
echo 'set_false_path -from [get_ports {link_stub_spare}]' >> "$work/tmux_top.sdc"
if ! grep -q -F 'get_ports {link_stub[5]}]' "$sdc"; then
  echo "FAULT NOT PLANTED: no delay on link_stub[5]"
  exit 1
fi

if READBACK_LEVEL=tmux_top READBACK_CORNER=FF READBACK_SDC=$work/tmux_top.sdc READBACK_NETLIST=$netlist \
  READBACK_SPEF=$spef READBACK_PART_LIB=$part_lib sta -no_splash -exit scripts/sdc_readback.tcl > "$work/check.log" 2>&1; then
  echo "FAULT NOT CAUGHT: the read-back passed"
  exit 1
fi
for expected in "link_stub_spare' not found" "input port missing set_input_delay" "^FAIL tmux_top: +link_stub\[5\]$"; do
  grep -Eq "$expected" "$work/check.log" || { grep "^FAIL\|^readback" "$work/check.log"; echo "FAULT NOT CAUGHT: $expected"; exit 1; }
done
grep "^FAIL" "$work/check.log"
echo "read-back caught the missing delay and the unknown port"
