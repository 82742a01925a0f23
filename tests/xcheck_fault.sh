#!/usr/bin/env bash
# Plants a register without reset that drives a control output and expects the four-state reset check
# to fail on it: in a copy of the RTL the APB error register loses its reset and its clear (tests/cases), and in a copy
# of the top's final netlist the output valid flop holds its own state.
set -euo pipefail
kind=$1
work=$2
make=${MAKE:-make}
rm -rf "$work"
mkdir -p "$work"

if [ "$kind" = rtl ]; then
  cp -r rtl "$work/"
  patch -s -p1 -d "$work" < tests/cases/apb_pslverr_unreset.patch
  sources=$(echo sim/*.sv "$work"/rtl/*.sv)
  output=apb_pslverr
  if $make --no-print-directory xcheck-run XCHECK_OUT="$work" XCHECK_SOURCES="$sources" > "$work/run.log" 2>&1; then
    echo "FAULT NOT CAUGHT: the reset check passed an APB error register without reset"
    exit 1
  fi
else
  part=$3
  top=$4
  python3 - "$top" "$work/top.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
flop = re.search(r"SDFHx\d_ASAP7_75t_\w+ \\u_pack\.out_valid\S* +\((.*?)\);", text, re.S)
pins = flop.group(1)
state = re.search(r"\.QN\(([^)]+)\)", pins).group(1)
held = re.sub(r"\.D\([^)]+\)", f".D({state})", pins)
assert held != pins, "fault not planted"
open(sys.argv[2], "w").write(text[:flop.start(1)] + held + text[flop.end(1):])
PY
  output=out_valid
  if $make --no-print-directory xcheck-run XCHECK_OUT="$work" XCHECK_NETLISTS="$part $work/top.v" \
      > "$work/run.log" 2>&1; then
    echo "FAULT NOT CAUGHT: the reset check passed an output valid flop without reset"
    exit 1
  fi
fi

grep -q "$output has [0-9]* unknown bits" "$work/xcheck.log" \
  || { echo "FAULT NOT CAUGHT: no unknown $output reported"; tail -5 "$work/xcheck.log"; exit 1; }
grep -m3 "unknown bits" "$work/xcheck.log"
grep "XCHECK" "$work/xcheck.log"
echo "reset check caught the $output register without reset"
