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
status=0
: > "$work/summary.txt"
for run in "${runs[@]}"; do
  # shellcheck disable=SC2086
  # The bench's own verdict is not judged here, only the comparison.
  "$work/obj/pair_bench" $run +period_ns=0.7794 > "$work/run.log" 2>&1 || true
  line=$(grep -h "CYCLE MATCH" "$work/run.log" | tail -1 || true)
  if [ -z "$line" ] || ! grep -q "misses 0$" <<< "$line"; then
    status=1
    first=$(grep -h -m1 "CYCLE MISMATCH" "$work/run.log" | sed 's/.*CYCLE MISMATCH/first mismatch at/' || true)
    line="${line:-CYCLE MATCH no summary (run stopped) ${first}}"
  fi
  echo "$run: $line" | tee -a "$work/summary.txt"
done

echo "reference $reference, current $(git rev-parse --short HEAD)$(git diff --quiet -- rtl || echo ' with local changes')" | tee -a "$work/summary.txt"
if [ "$status" -ne 0 ]; then
  echo "CYCLE MATCH FAIL"
  exit 1
fi
echo "CYCLE MATCH PASS"
