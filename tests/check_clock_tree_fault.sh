#!/usr/bin/env bash
set -euo pipefail
def=$1
spef=$2
work=$(mktemp -d)

# One clock leaf's wire a thousand times more resistive
python3 - "$spef" "$work/bad.spef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
index = re.search(r"^\*(\d+) clknet_leaf_\d+_core_clk$", text, re.M).group(1)
start = text.index(f"\n*D_NET *{index} ")
end = text.index("*END", start)
section = text[start:end]
head, resistors = section.split("*RES", 1)
resistors = re.sub(r"^(\d+ \S+ \S+ )(\S+)$", lambda m: m.group(1) + repr(float(m.group(2)) * 1000), resistors, flags=re.M)
assert resistors != section.split("*RES", 1)[1], "fault not planted"
open(sys.argv[2], "w").write(text[:start] + head + "*RES" + resistors + text[end:])
PY
if CHECK_DEF="$def" CHECK_SPEF="$work/bad.spef" CHECK_SDC=constraints/tmux_part.sdc CHECK_CLOCK=core_clk CHECK_CORNER=SS \
    CHECK_INSERTION_PS=280 CHECK_SKEW_PS=60 openroad -exit scripts/check_clock_tree.tcl > "$work/check.log" 2>&1; then
  echo "FAULT NOT CAUGHT: the clock tree check passed a slow clock leaf"
  exit 1
fi
grep -q "FAIL skew over its limit" "$work/check.log" || { echo "FAULT NOT CAUGHT: no skew failure"; tail -5 "$work/check.log"; exit 1; }
grep -A2 "^clock core_clk" "$work/check.log"
echo "clock tree check caught the planted fault"
rm -rf "$work"
