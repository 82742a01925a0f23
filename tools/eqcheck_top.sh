#!/usr/bin/env bash
set -euo pipefail
# eqcheck refuses paths through symbolic links and inputs in its working folder, so the folder is resolved and
# the inputs go one folder below it.
work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3
root=$PWD
rm -rf "$work"
mkdir -p "$work/inputs"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in R L SL; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib* | head -1)")
  done
done

# REFERENCE
# The RTL ties the top's own scan outputs low, and the netlist drives them from its chains.
gatesyn ref --top tmux_top --blackbox tmux_part --remove-port scan_out --ignore-assertions \
  $(printf -- '--lib %s ' "${libs[@]}") -o "$work/inputs/reference.v" --findings "$work/inputs/reference.findings" \
  "$@" > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# NETLIST
# A copy with the scan outputs turned into wires
sed -e 's/^\( *\)output \[29:0\] scan_out;/\1wire [29:0] scan_out;/' -e '/^ *scan_out);$/s/scan_out);/);/' \
  -e 's/^\( *\)scan_in,$/\1scan_in/' "$netlist" > "$work/inputs/netlist.v"
grep -q "wire \[29:0\] scan_out;" "$work/inputs/netlist.v" || { echo "eqcheck: scan outputs not found"; exit 1; }
cp -r "$stages" "$work/inputs/stages"

# JOB
# Two asynchronous clocks, so the pulse guard is off, and scan shift and test mode are held off. Registers
# pair freely after a few ticks, because synthesis drops the request and response bits above the register
# bus width, which nothing reads.
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: 'tmux_top'"
  echo "verilog_design2_top: 'tmux_top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "registers: free"
  echo "mode: settled"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'apb_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, scan_mode: 0}"
  echo "hints: ['inputs/stages']"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "budget_wall_s: 3600"
  echo "threads: 8"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
cd "$root"
exit $status
