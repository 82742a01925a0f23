set clock_tree_built 1

# VIEW CONSTRAINTS
# The views are timed from a copy of the top's constraints without driving cells and derates. A driving cell
# on core_clk would be counted into every arc, and the chip puts its own derate on the block as a whole.
set view_dir $::env(FLOW_BUILD)/tmux_top/views
file mkdir $view_dir
set source [open $::env(FLOW_SDC_DIR)/tmux_top.sdc]
set copy [open $view_dir/tmux_top.sdc w]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} continue
    puts $copy $line
}
close $source
close $copy
set ::env(FLOW_SDC_DIR) $view_dir
source $::env(FLOW_DIR)/tmux_top/setup.tcl

# VIEWS
# From the routed top on its extracted wires and the partition's views of the same corner, one corner a
# session. The LEF closes every layer that the top uses, M1 to M7, and keeps the pins where they were placed.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name tmux_top_$corners $view_dir/tmux_top_$corners.lib
if {$corners eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/tmux_top.lef
}
