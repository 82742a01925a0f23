#!/usr/bin/env bash
set -euo pipefail
level=$1
database=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/constraints"
cat > "$work/plant.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
foreach net [\$block getNets] {
    if {[\$net getSigType] eq "SIGNAL" && [\$net getWire] ne "NULL" && [llength [\$net getITerms]] > 1} {
        odb::dbWire_destroy [\$net getWire]
        puts "planted: no wire on [\$net getName]"
        break
    }
}
foreach inst [\$block getInsts] {
    if {[[\$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
        [\$inst findITerm VDD] disconnect
        puts "planted: VDD of [\$inst getName] left off"
        break
    }
}
set macros [lmap inst [\$block getInsts] { if {[[\$inst getMaster] isBlock]} { set inst } else { continue } }]
if {[llength \$macros] > 1} {
    lassign [[lindex \$macros 1] getLocation] x y
    [lindex \$macros 0] setPlacementStatus PLACED
    [lindex \$macros 0] setLocation [expr {\$x - 1000}] \$y
    puts "planted: [[lindex \$macros 0] getName] on [[lindex \$macros 1] getName]"
}
write_db $work/bad.odb
TCL
${LAYOUT:?set LAYOUT to the layout tool} -exit "$work/plant.tcl" > "$work/plant.log" 2>&1 || { tail "$work/plant.log"; exit 1; }
{ cat "constraints/$level.sdc"; echo 'set_input_delay -clock core_clk 0 [get_ports no_such_port]'
  echo 'create_clock -name core_clk -period 50 [get_ports core_clk]'; } > "$work/constraints/$level.sdc"
FLOW_DIR=flow FLOW_BUILD=build FLOW_SDC_DIR="$work/constraints" FLOW_LEVEL=$level FLOW_FROM="$work/bad.odb" \
  FLOW_MODE=func FLOW_CORNERS=SS $LAYOUT -exit scripts/check_routed.tcl > "$work/check.log" 2>&1 && {
  echo "FAULT NOT CAUGHT: the routed check passed a bad layout"; exit 1; }
for expected in "not routed" "supply pins on no net" "overlap|outside the die" "match nothing" "setup WNS"; do
  grep -Eq "^FAIL .*($expected)" "$work/check.log" || { echo "FAULT NOT CAUGHT: $expected"; grep "^FAIL" "$work/check.log"; exit 1; }
done
grep "^FAIL" "$work/check.log"
echo "routed check caught every planted fault"
