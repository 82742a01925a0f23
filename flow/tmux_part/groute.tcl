set clock_tree_built 1
source $::env(FLOW_DIR)/tmux_part/setup.tcl
source $flow_dir/reports.tcl

# LAYERS
# Signals on M2 to M6 and the tree on M4 to M6. The reserves follow the congestion map of the clocked
# placement: M2 keeps the most because the cells' pins are reached from it. The vertical M3 and M5 give the
# most, since the quad columns between the SRAM pairs ran short there, and M4 and M6 give more than the stock
# quarter to the lane band along the channel edge.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/reports/groute.congestion.rpt
estimate_parasitics -global_routing
puts "groute: before repair, setup WNS [sta::time_sta_ui [sta::worst_slack_cmd max]] ps,\
    hold WNS [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# REPAIR
# Slew and load, setup and hold on the routed estimate, in one session of edits so that only the nets that
# changed are routed again. Hold repair puts its smallest buffers on the SRAM data pins, which serve both
# SRAMs of a stack, so slew and load are repaired once more after it, with a tenth of each limit in hand for
# the detailed routes.
#
# Hold keeps 10 ps in hand for extraction, and 15 ps at the SRAM inputs. On release 1.1's routed partition
# extraction took at most 8.1 ps of hold from the ends that the estimate put within 10 ps of the margin (port
# inputs), under 7 ps from scan stitches, and up to 20.8 ps from SRAM inputs, whose long data wires the
# estimate reads least well. The SRAM inputs get their extra 5 ps as clock uncertainty at the SRAMs' clock
# pins, taken off again after the repair.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
set reserved [hold_cap_reserve $cap_reserve]
repair_timing -setup -setup_margin 0 {*}$tool_repair_options
lift_cap_reserve $reserved
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64"] -filter "name == clk"]
set_clock_uncertainty -hold 15 $sram_clocks
repair_timing -hold -hold_margin 10 {*}$tool_repair_options
unset_clock_uncertainty -hold $sram_clocks
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental

# REPORTS
estimate_parasitics -global_routing
report_clock_skew
report_stage groute
write_db $build_dir/groute.odb
