source $::env(FLOW_DIR)/tmux_top/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/reports.tcl

# GLOBAL PLACEMENT
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# SCAN CHAINS
# Chains 24 to 29 are the top's own: five on the core clock and one on the APB clock, none ending on a
# synchronizer's first stage.
stitch_scan_chains core_clk {24 25 26 27 28} scan_in scan_out *sync*
stitch_scan_chains apb_clk {29} scan_in scan_out *sync*

# REPAIR
# Every port that switches gets a buffer of its own.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design
repair_timing -setup -setup_margin 15
detailed_placement
check_placement -verbose
optimize_mirroring

# REPORTS
estimate_parasitics -placement
report_stage place
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
