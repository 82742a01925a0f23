#!/usr/bin/env bash
set -euo pipefail
def=$1
work=$(mktemp -d)

# The top tenth of the rows removed, so the same cells stand on a smaller core
python3 - "$def" "$work/bad.def" <<'PY'
import re, sys
lines = open(sys.argv[1]).read().split("\n")
rows = {i: int(line.split()[4]) for i, line in enumerate(lines) if line.startswith("ROW ")}
top = max(rows.values())
cut = {i for i, y in rows.items() if y > 0.9 * top}
assert cut, "fault not planted"
open(sys.argv[2], "w").write("\n".join(line for i, line in enumerate(lines) if i not in cut))
PY
if CHECK_DEF="$work/bad.def" CHECK_LIMIT_PCT=63 openroad -exit scripts/check_utilization.tcl > "$work/check.log" 2>&1; then
  echo "FAULT NOT CAUGHT: the utilization check passed a partition on a smaller core"
  exit 1
fi
grep -q "FAIL utilization over its target" "$work/check.log" || { echo "FAULT NOT CAUGHT: no utilization failure"; tail -5 "$work/check.log"; exit 1; }
grep "^utilization" "$work/check.log"
echo "utilization check caught the planted fault"
rm -rf "$work"
