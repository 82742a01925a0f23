source $::env(FLOW_DIR)/tmux_part/setup.tcl
source $flow_dir/reports.tcl
source $flow_dir/scan.tcl

# CLOCK TREE
# SLVT buffers keep the insertion inside the partition's 280 ps share. Leaves drive at most 24 registers, so
# that the clock pins stay under sign-off's 60 ps at the typical corner once routed. The tree ends at each SRAM's
# clock gate and balances the gate's delay and its wire to the SRAM pin against the registers.
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_buffer BUFx8_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
    -sink_clustering_size 24 {*}$tool_cts_options
detailed_placement

# Port budgets now count from the mean arrival at the registers.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SCAN CHAINS
# Stitched again leaf by leaf on the tree as built, ahead of hold repair.
estimate_parasitics -placement
restitch_scan_chains core_clk {0 1 2 3} scan_in scan_out
report_scan_hold

# REPAIR
estimate_parasitics -placement
set reserved [hold_cap_reserve $cap_reserve]
repair_timing -setup -setup_margin 0 {*}$tool_repair_options
lift_cap_reserve $reserved
# Hold is met here on the placement estimate with nothing in hand. The margin for extraction is kept at global
# route, where the estimate is closer, so that ends that only the rougher estimate shows short get no buffer.
repair_timing -hold -hold_margin 0 {*}$tool_repair_options
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_stage cts
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
