#!/usr/bin/env bash
# Plants two floorplan faults in a copy of a placed partition (an SRAM turned to face away from its
# column, a link pin moved to the channel edge) and expects the floorplan check to fail on both.
set -euo pipefail
def=$1
work=$(mktemp -d)
python3 - "$def" "$work/bad.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count_sram = re.subn(r"(fakeram_256x64 \+ (?:FIXED|FIRM|PLACED) \( \d+ \d+ \)) FN ;", r"\1 N ;", text, count=1)
text, count_pin = re.subn(r"(- link_valid\[0\] .*?\+ (?:FIXED|PLACED) \( )(\d+) \d+ (\) N ;)", r"\g<1>\2 42 \3", text, count=1, flags=re.S)
assert count_sram == 1 and count_pin == 1, "faults not planted"
open(sys.argv[2], "w").write(text)
PY
if CHECK_LEVEL=tmux_part CHECK_DEF="$work/bad.def" openroad -exit scripts/check_floorplan.tcl > "$work/check.log" 2>&1; then
  echo "FAULT NOT CAUGHT: the floorplan check passed a bad partition"
  exit 1
fi
grep -q "has no partner facing it" "$work/check.log" || { echo "FAULT NOT CAUGHT: SRAM orientation"; exit 1; }
grep -q "pin link_valid\[0\] on the south edge" "$work/check.log" || { echo "FAULT NOT CAUGHT: link pin edge"; exit 1; }
grep "^FAIL" "$work/check.log"
echo "floorplan check caught both planted faults"
rm -rf "$work"
