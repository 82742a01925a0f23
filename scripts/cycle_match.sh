#!/usr/bin/env bash
# Runs every bench run on the current RTL and on the reference RTL side by side and
# compares every output at every clock edge.
set -euo pipefail

root=$(git rev-parse --show-toplevel)
cd "$root"
reference=$(cat tests/cycle_match/reference_commit)
work=build/cycle_match
rm -rf "$work"
mkdir -p "$work/ref" "$work/cur" "$work/obj"

# REFERENCE AND CURRENT SOURCES
git archive "$reference" rtl | tar -x -C "$work/ref"
cp -r rtl "$work/cur/"
for side in ref cur; do
  for file in "$work/$side"/rtl/*.sv; do
    sed -i -E "s/\btmux_/${side}_tmux_/g" "$file"
  done
done

# BENCH FILES FROM design.json
bench_files=$(python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["bench"]["files"]))')
bench_top=$(python3 -c 'import json; d=json.load(open("design.json")); print(d["bench"]["top"])')
bench_includes=$(python3 -c 'import json; d=json.load(open("design.json")); print(" ".join("-I" + folder for folder in d["bench"].get("inc") or []))')
timescale=$(python3 -c 'import json; d=json.load(open("design.json")); print(d["bench"].get("timescale") or "1ns/1ps")')
mapfile -t runs < <(python3 -c 'import json; d=json.load(open("design.json")); print("\n".join(d["bench"]["plusargs"]))')
if [ -n "${CYCLE_MATCH_RUNS:-}" ]; then
  mapfile -t runs < <(tr ' ' '\n' <<< "$CYCLE_MATCH_RUNS" | sed 's/^/+test=/')
fi

verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
  --timescale "$timescale" $bench_includes --top-module "$bench_top" \
  -Mdir "$work/obj" -o pair_bench \
  sim/*.sv "$work"/ref/rtl/*.sv "$work"/cur/rtl/*.sv tests/cycle_match/tmux_top_pair.sv $bench_files \
  > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

# RUNS
# A run matches when it has no mismatch, or when every mismatch lies in a window of edges that
# tests/cycle_match/differences lists for it and every listed window holds at least one.
differences=${CYCLE_MATCH_DIFFERENCES:-tests/cycle_match/differences}
status=0
: > "$work/summary.txt"
for run in "${runs[@]}"; do
  name=${run#+test=}
  # shellcheck disable=SC2086
  # The bench's own verdict is not judged here, only the comparison.
  "$work/obj/pair_bench" $run +period_ns=0.7794 +verilator+error+limit+1000000 > "$work/run.log" 2>&1 || true
  line=$(grep -h "CYCLE MATCH" "$work/run.log" | tail -1 || true)
  if [ -z "$line" ]; then
    status=1
    first=$(grep -h -m1 "CYCLE MISMATCH" "$work/run.log" | sed 's/.*CYCLE MISMATCH/first mismatch at/' || true)
    line="CYCLE MATCH no summary (run stopped) ${first}"
  elif ! grep -q "misses 0$" <<< "$line"; then
    grep -o "CYCLE MISMATCH [a-z]* edge [0-9]*" "$work/run.log" | awk '{print $3, $5}' > "$work/misses.$name.txt"
    grep -v "^#" "$differences" > "$work/differences.txt" || true
    verdict=$(awk -v run="$name" '
      FILENAME == ARGV[1] {
        if ($1 == run) { windows++; clock[windows] = $2; first[windows] = $3; last[windows] = $4 }
        next
      }
      {
        listed = 0
        for (w = 1; w <= windows; w++) {
          if ($1 == clock[w] && $2 >= first[w] && $2 <= last[w]) { listed = 1; seen[w]++ }
        }
        if (!listed) { outside++; if (outside == 1) where = $1 " edge " $2 }
      }
      END {
        empty = 0
        for (w = 1; w <= windows; w++) if (!seen[w]) empty++
        if (outside || empty || !windows)
          printf "FAIL %d outside the listed differences (first at %s), %d listed windows without a mismatch", outside, where, empty
        else
          printf "all in the %d listed windows", windows
      }' "$work/differences.txt" "$work/misses.$name.txt")
    line="$line, $verdict"
    if [[ $verdict == FAIL* ]]; then
      status=1
    fi
  elif grep -q "^$name " "$differences"; then
    status=1
    line="$line, FAIL the differences listed for this run did not occur"
  fi
  echo "$run: $line" | tee -a "$work/summary.txt"
done

echo "reference $reference, current $(git rev-parse --short HEAD)$(git diff --quiet -- rtl || echo ' with local changes')" | tee -a "$work/summary.txt"
if [ "$status" -ne 0 ]; then
  echo "CYCLE MATCH FAIL"
  exit 1
fi
echo "CYCLE MATCH PASS"
