#!/usr/bin/env bash
set -euo pipefail

# eqcheck refuses paths through symbolic links and inputs in its working folder, so the folder is resolved
# and the inputs go one folder below it.
work=$(realpath -m "$1")
netlist=$2
stages=$3
rtl_dir=${4:-rtl}
root=$PWD
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$(realpath "$stages")" "$work/in/stages"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in R L SL; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib* | head -1)")
  done
done
libraries+=("$lib_dir/fakeram_256x64.lib")

# REFERENCE
# The RTL as the partition's design description lists it, taken from another folder for a revision patched
# after freeze. It ties the scan outputs low, and the netlist drives them from its chains.
sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + f[3:] for f in json.load(open(sys.argv[1]))["files"]))' \
  designs/tmux_part.json "$rtl_dir")
gatesyn ref --top tmux_part --remove-port scan_out --ignore-assertions $(printf -- '--lib %s ' "${libraries[@]}") \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $sources > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 1; }

# NETLIST
# A copy whose scan outputs are inner wires, as in the reference.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header_end = text.index(");")
header = re.sub(r"\s*\bscan_out\b,?", "", text[:header_end]).rstrip().rstrip(",")
body, count = re.subn(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", text[header_end:])
assert count == 1, "no scan_out port in the netlist"
open(sys.argv[2], "w").write(header + body)
PY

# PROOF
quoted=$(printf "'%s', " "${libraries[@]}")
sed "s|@LIBRARIES@|${quoted%, }|" "$root/tools/eqcheck_tmux_part.yaml" > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
cd "$root"
exit $status
