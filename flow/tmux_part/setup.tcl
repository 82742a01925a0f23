set block tmux_part
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(FLOW_BUILD)/$block
set sdc $::env(FLOW_SDC_DIR)/$block.sdc

source $flow_dir/platform.tcl

# DESIGN
# A stage reads the database of the stage before it; the floorplan starts from the synthesized netlist.
if {[info exists ::env(FLOW_FROM)]} {
    read_db $::env(FLOW_FROM)
} else {
    read_verilog $::env(FLOW_NETLIST)
    link_design $block
}
read_sdc $sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $flow_dir/wires.tcl

# Room kept on every path through a truncate decision for the crossing cap, in ps
set cap_reserve 150
source $flow_dir/truncate.tcl

# Plain flops are swapped for scan flops after the floorplan and must not come back through repair.
set_dont_use {DFFHQN* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp33_ASAP7*}

set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $thread_count

# Options that only the layout tool in use understands come from its own settings file.
set tool_cts_options {}
set tool_repair_options {}
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
    source $::env(FLOW_TOOL_SETTINGS)
}
