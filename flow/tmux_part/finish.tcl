set clock_tree_built 1
source $::env(FLOW_DIR)/tmux_part/setup.tcl
source $flow_dir/reports.tcl

# FILL
# Every gap in the rows gets a filler of its neighbours' threshold, so that wells, implants and rails run
# unbroken. The fillers hold no metal but the rails, so they go in after routing without touching a wire.
set fillers {}
foreach vt $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# CHECKS
if {![design_is_routed -verbose]} {
    error "finish: some nets are not routed"
}

# OUTPUTS
# The netlist leaves out the cells that have no logic. One set of parasitics serves every corner, and the
# report times the layout on the file that is handed over.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage finish
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build_dir/final.v
