#!/usr/bin/env bash
set -euo pipefail
flat=$1
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for file in tmux_part.v tmux_part.spef tmux_top.spef; do
  ln -s "$(realpath "$flat/$file")" "$work/$file"
done
leaf=$(grep -A0 -F 'u_pack.out_data[0]$_DFF_P_ ' "$flat/tmux_top.v" | sed -n 's/.*(\.CLK(\([^)]*\)).*/\1/p')
sed "s/tmux_part u_part2 (.core_clk(clock_east_column_out)/tmux_part u_part2 (.core_clk($leaf)/" \
  "$flat/tmux_top.v" > "$work/tmux_top.v"
if cmp -s "$flat/tmux_top.v" "$work/tmux_top.v"; then
  echo "FAULT NOT PLANTED: no clock pin of u_part2 on the east column's buffer"
  exit 1
fi
FLAT_DIR=$work FLAT_MODE=func FLAT_CORNER=SS ${LAYOUT:?set LAYOUT to the layout tool} -exit scripts/flat_timing.tcl > "$work/check.log" 2>&1 || true
for expected in "insertion .* over 646 ps" "skew over the die .* over 120 ps" "setup WNS|hold WNS"; do
  grep -Eq "^FAIL .*($expected)" "$work/func.SS.result" || { echo "FAULT NOT CAUGHT: $expected"; exit 1; }
done
grep "^FAIL" "$work/func.SS.result"
echo "flat check caught the late partition clock"
