#!/usr/bin/env bash
set -euo pipefail
def=$1
lef=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
python3 - "$def" "$work/bad.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
def shift(match):
    return "%s%d%s" % (match.group(1), int(match.group(2)) + 700, match.group(3))
text, count = re.subn(r"(- u_part[14] tmux_part \+ (?:FIXED|FIRM|PLACED) \( )(\d+)( \d+ \))", shift, text)
assert count == 2, "fault not planted"
open(sys.argv[2], "w").write(text)
PY
if CHECK_LEVEL=tmux_top CHECK_DEF="$work/bad.def" CHECK_PART_LEF="$lef" openroad -exit scripts/check_floorplan.tcl \
    > "$work/check.log" 2>&1; then
  echo "FAULT NOT CAUGHT: the floorplan check passed a top with a wide channel"
  exit 1
fi
grep -q "column channel of 12.36 um between u_part0 and u_part1" "$work/check.log" \
  || { echo "FAULT NOT CAUGHT: channel width"; exit 1; }
grep "^FAIL" "$work/check.log"
echo "floorplan check caught the wide channel"
