#!/usr/bin/env bash
set -euo pipefail
sdc=$1
netlist=$2
spef=$3
part_lib=$4
part_sdc=$5
part_netlist=$6
part_spef=$7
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

# The partition's shift file with scan_en held at its port, as the signed-off constraints hold it
if grep -q -F 'set_case_analysis 1 [get_ports {scan_en}]' "$part_sdc" || ! grep -q '^set_case_analysis 1 \[get_pins' "$part_sdc"; then
  echo "FAULT NOT PLANTED: $part_sdc does not hold scan_en at the registers alone"
  exit 1
fi
cp "$part_sdc" "$work/tmux_part.sdc"
echo 'set_case_analysis 1 [get_ports {scan_en}]' >> "$work/tmux_part.sdc"

if READBACK_LEVEL=tmux_part READBACK_CORNER=FF READBACK_SDC=$work/tmux_part.sdc READBACK_NETLIST=$part_netlist \
  READBACK_SPEF=$part_spef sta -no_splash -exit scripts/sdc_readback.tcl > "$work/part.log" 2>&1; then
  echo "FAULT NOT CAUGHT: the read-back of the partition passed"
  exit 1
fi
if ! grep -Eq "^FAIL tmux_part: [0-9]+ unconstrained endpoints, [1-9][0-9]* registers untimed$" "$work/part.log"; then
  grep "^FAIL\|^readback" "$work/part.log"
  echo "FAULT NOT CAUGHT: no untimed register"
  exit 1
fi
grep "registers untimed$" "$work/part.log"
echo "read-back caught the missing delay, the unknown port and the registers left untimed behind the clock gates"
