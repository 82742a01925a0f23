set clock_tree_built 1
source $::env(FLOW_DIR)/tmux_top/setup.tcl
source $flow_dir/reports.tcl

# DETAILED ROUTE
# On the global routes of the stage before, M1 to M7.
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $build_dir/reports/route.drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 \
    -verbose 1

# FILL
# Plain fillers of each threshold, so that every gap takes its neighbours' implant. They carry no metal and
# can follow the routing.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

# REPORTS
detailed_route -check_only -output_drc $build_dir/reports/route.check.rpt
set file [open $build_dir/reports/route.check.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "route: $violations router violations"
estimate_parasitics -global_routing
report_stage route
write_db $build_dir/route.odb
write_def $build_dir/route.def
