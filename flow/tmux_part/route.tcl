set clock_tree_built 1
source $::env(FLOW_DIR)/tmux_part/setup.tcl
source $flow_dir/reports.tcl

# DETAILED ROUTE
# Along the global routes that the database keeps, on the same layers.
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $build_dir/reports/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"

# REPORTS
# Timing on the extracted wires, at every corner of the session.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_clock_skew
report_stage route
write_db $build_dir/route.odb
write_def $build_dir/route.def
