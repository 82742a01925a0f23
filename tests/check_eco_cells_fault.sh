#!/usr/bin/env bash
set -euo pipefail
base_list=$1
eco_db=$2
layout=${LAYOUT:?set LAYOUT to the layout tool}
work=$(mktemp -d)

# 301 logic cells of the base one site further east, so the change appears to move them
python3 - "$base_list" "$work/bad.cells" <<'PY'
import sys
lines = open(sys.argv[1]).read().split("\n")
moved = 0
for i, line in enumerate(lines):
    fields = line.split(" ", 3)
    if moved < 301 and len(fields) == 4 and not fields[1].startswith(("FILLER", "TAPCELL")):
        lines[i] = " ".join([fields[0], fields[1], str(int(fields[2]) + 54), fields[3]])
        moved += 1
assert moved == 301, "fault not planted"
open(sys.argv[2], "w").write("\n".join(lines))
PY
if COUNT_DB="$eco_db" COUNT_LIST="$work/eco.cells" COUNT_BASE="$work/bad.cells" COUNT_LIMIT=300 \
  $layout -exit scripts/check_eco_cells.tcl > "$work/check.log" 2>&1; then
  echo "FAULT NOT CAUGHT: the cell count passed 301 moved cells"
  exit 1
fi
grep -q "FAIL 301 cells added or moved" "$work/check.log" || { echo "FAULT NOT CAUGHT: no count failure"; tail -5 "$work/check.log"; exit 1; }
grep "^eco cells added or moved" "$work/check.log"
echo "cell count caught the planted fault"
rm -rf "$work"
