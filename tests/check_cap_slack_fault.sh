#!/usr/bin/env bash
set -euo pipefail
database=$1
spef=$2
layout=${LAYOUT:?set LAYOUT to the layout tool}
work=$(mktemp -d)

run() {
  CHECK_DB="$database" CHECK_SPEF="$spef" CHECK_SDC=constraints/tmux_part.sdc CHECK_CORNER=SS CHECK_SLACK_PS=$1 \
    $layout -exit scripts/check_cap_slack.tcl > "$work/check.$1.log" 2>&1
}

# The measured figure, then bounds 1 ps either side of it: the check must pass below and fail above.
run -100000 || { echo "the reserve check could not run"; tail -5 "$work/check.-100000.log"; exit 1; }
worst=$(sed -n 's/^cap reserve at SS: worst \([-0-9.]*\) ps.*/\1/p' "$work/check.-100000.log")
[ -n "$worst" ] || { echo "no reserve figure"; exit 1; }
below=$(python3 -c "print(round($worst - 1, 1))")
above=$(python3 -c "print(round($worst + 1, 1))")
run "$below" || { echo "FAULT NOT CAUGHT: the reserve check failed a bound under its own figure"; exit 1; }
if run "$above"; then
  echo "FAULT NOT CAUGHT: the reserve check passed a bound over its own figure"
  exit 1
fi
grep -q "^FAIL cap reserve" "$work/check.$above.log" || { echo "FAULT NOT CAUGHT: no reserve failure"; exit 1; }
echo "reserve check passed $below ps and failed $above ps around its figure of $worst ps"
rm -rf "$work"
