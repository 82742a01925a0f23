#!/usr/bin/env bash
set -euo pipefail
def=$1
work=$(mktemp -d)

# Every RVT cell turned SLVT
sed -E 's/^( +- [^ ]+ [A-Za-z0-9]+_ASAP7_75t)_R /\1_SL /' "$def" > "$work/bad.def"
if CHECK_DEF="$work/bad.def" CHECK_LIMIT_PCT=28 openroad -exit scripts/check_slvt_share.tcl > "$work/check.log" 2>&1; then
  echo "FAULT NOT CAUGHT: the SLVT share check passed a partition of SLVT cells"
  exit 1
fi
grep -q "FAIL SLVT share over its limit" "$work/check.log" || { echo "FAULT NOT CAUGHT: no SLVT failure"; tail -5 "$work/check.log"; exit 1; }
grep "^SLVT" "$work/check.log"
echo "SLVT share check caught the planted fault"
rm -rf "$work"
