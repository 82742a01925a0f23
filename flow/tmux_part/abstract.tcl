set clock_tree_built 1
source $::env(FLOW_DIR)/tmux_part/setup.tcl

# VIEWS
# From the routed database on its extracted wires, one corner a session, so that each view gets its own
# corner's clock to output. The LEF closes every layer that the partition uses, M1 to M6, and keeps the pins
# on M4, M5 and M6 where they were placed.
file mkdir $build_dir/views
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name tmux_part_$corners $build_dir/views/tmux_part_$corners.lib
if {$corners eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/tmux_part.lef
}
