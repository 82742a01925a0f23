#!/usr/bin/env bash
set -euo pipefail
work=$1
make=${MAKE:-make}
rm -rf "$work"
mkdir -p "$work"

# The slave ignores the level of apb_rst_n at the port and sees the reset only through its synchronizer.
cp -r rtl "$work/"
patch -s -p1 -d "$work" < tests/cases/apb_reset_late.patch
if $make --no-print-directory apb-reset-run APB_RESET_OUT="$work" APB_RESET_RTL="$work/rtl" \
    > "$work/run.log" 2>&1; then
  echo "FAULT NOT CAUGHT: the APB reset check passed a slave that ignores the port level"
  exit 1
fi

log=$work/apb_reset.log
for symptom in "between the fall of apb_rst_n" "reached the core while the slave was in reset"; do
  grep -q "$symptom" "$log" \
    || { echo "FAULT NOT CAUGHT: no line with \"$symptom\""; tail -5 "$log"; exit 1; }
  grep -m1 "$symptom" "$log"
done
grep "^APB RESET" "$log"
echo "APB reset check caught the slave that ignores the port level"
