#!/usr/bin/env bash
set -euo pipefail
netlist=$1
stages=$2
rtl_dir=$3
work=$(mktemp -d)

# Head 0 of quad 0 compares with bit 6 where it takes bit 7, so it caps at a count with bit 6 set
python3 - "$netlist" "$work/bad.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
cell = re.search(r"AO21x1_ASAP7_75t_\w+ \S+ \(([^;]*)\.Y\(\\g_quad\[0\]\.u_alloc\.g_head\[0\]\.cap_count_low \)\);", text)
assert cell, "fault not planted"
pins = cell.group(1)
first = re.search(r"\.A1\(([^)]*)\)", pins).group(1)
bad = re.sub(r"\.B\([^)]*\)", ".B(" + first + ")", pins)
open(sys.argv[2], "w").write(text[:cell.start(1)] + bad + text[cell.end(1):])
PY

# The run must end with a difference found (status 1), not with no answer.
status=0
tools/eqcheck_part.sh "$work/eqcheck" "$work/bad.v" "$stages" "$rtl_dir" > "$work/check.log" 2>&1 || status=$?
if [ "$status" -ne 1 ]; then
  echo "FAULT NOT CAUGHT: equivalence ended with status $status on a netlist with the wrong compare"
  tail -3 "$work/check.log"
  exit 1
fi
echo "equivalence caught the planted fault"
rm -rf "$work"
