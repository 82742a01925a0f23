#!/usr/bin/env bash
set -euo pipefail
work=$1
make=${MAKE:-make}
rm -rf "$work"

# planted fault, what it breaks, lines that the check must print
fault() {
  local name=$1 text=$2
  shift 2
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/"
  patch -s -p1 -d "$work/$name" < "tests/cases/$name.patch"
  if $make --no-print-directory apb-reset-run APB_RESET_OUT="$work/$name" APB_RESET_RTL="$work/$name/rtl" \
      > "$work/$name/run.log" 2>&1; then
    echo "FAULT NOT CAUGHT: the APB reset check passed a slave that $text"
    exit 1
  fi
  local log=$work/$name/apb_reset.log symptom
  for symptom in "$@"; do
    grep -q "$symptom" "$log" \
      || { echo "FAULT NOT CAUGHT: no line with \"$symptom\" for a slave that $text"; tail -5 "$log"; exit 1; }
    grep -m1 "$symptom" "$log" | cut -c1-200
  done
  grep "^APB RESET" "$log"
  echo "APB reset check caught a slave that $text"
}

fault apb_reset_late "ignores the port level" \
  "between the fall of apb_rst_n" "reached the core while the slave was in reset" "sent at low edge"
fault apb_owed_kept "keeps an owed answer through an APB reset" \
  "phase 40 ns, latency 6: refused by the core.*never ended" "answer owed with nothing sent.*FAILED"
fault apb_held_write_done "forgets a write that it had ended at a core reset" \
  "write held through a core reset.*masked at the fall.*reached the core twice"
