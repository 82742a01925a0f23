#!/usr/bin/env bash
set -euo pipefail
lef=$1
lib=$2
flat_table=$3
corner=$4
tolerance=$5
layout=${LAYOUT:?set LAYOUT to the layout tool}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The clock to output of out_data[5] 2% slower in the view than in the layout
python3 - "$lib" "$work/tmux_top.lib" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('pin("out_data[5]")')
end = text.index('pin(', start + 1)
scale = lambda match: '"' + ",".join("%.2f" % (1.02 * float(value)) for value in match.group(1).split(",")) + '"'
tables = lambda match: re.sub(r'"([-0-9.,]+)"', scale, match.group(0))
pin = re.sub(r'cell_(rise|fall)\([^)]*\) \{.*?\}', tables, text[start:end], flags=re.S)
assert pin != text[start:end], "fault not planted"
open(sys.argv[2], "w").write(text[:start] + pin + text[end:])
PY

BOUNDARY_SIDE=view BOUNDARY_CORNER=$corner BOUNDARY_LEF=$lef BOUNDARY_LIB=$work/tmux_top.lib \
  BOUNDARY_OUT=$work/view $layout -exit scripts/boundary_timing.tcl > "$work/view.log" 2>&1 \
  || { tail -20 "$work/view.log"; echo "FAULT TEST BROKEN: the view side did not run"; exit 1; }
if tclsh scripts/compare_boundary.tcl "$work/view" "$flat_table" "fault $corner" "$tolerance" > "$work/compare.log"; then
  cat "$work/compare.log"
  echo "FAULT NOT CAUGHT: the comparison passed a view with a scaled arc"
  exit 1
fi
grep -q "out clock to output, max: .* at out_data\[5\], FAIL" "$work/compare.log" \
  || { cat "$work/compare.log"; echo "FAULT NOT CAUGHT: no failure at out_data[5]"; exit 1; }
grep "FAIL" "$work/compare.log"
echo "boundary check caught the scaled arc"
