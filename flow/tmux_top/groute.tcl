set clock_tree_built 1
source $::env(FLOW_DIR)/tmux_top/setup.tcl
source $flow_dir/tmux_top/trunk.tcl
source $flow_dir/reports.tcl

# LAYERS
# Signals on M2 to M7 and the trunk on M6 and M7. The partitions close M1 to M6 over themselves, so only M7
# crosses them; the channels and strips carry everything else.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10

# GLOBAL ROUTE
global_route -congestion_report_file $build_dir/reports/groute.congestion.rpt
estimate_parasitics -global_routing
puts "groute: before repair, setup WNS [sta::time_sta_ui [sta::worst_slack_cmd max]] ps,\
    hold WNS [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"

# REPAIR
# In one session of edits, so that only the nets that changed are routed again. Hold keeps 10 ps in hand. On
# release 1.1's routed top, extraction took at most 7.7 ps of hold at FF from any class of end (link inputs),
# and at most 2.2 ps from scan stitches.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 {*}$tool_repair_options
repair_timing -hold -hold_margin 10 {*}$tool_repair_options

# PORT BUFFERS
# Setup repair can take a port's buffer out again, which leaves the port on logic. Each input that switches
# gets its buffer back in front of those loads. The buffer's name keeps no bus brackets, which extraction
# escapes and the timer then cannot match to the instance.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk apb_clk}} continue
    set bare {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
        lappend bare [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    if {[llength $bare]} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $bare \
            -buffer_name port_[string map {[ _ ] _} [$bterm getName]]
        puts "groute: [$bterm getName] buffered again in front of [llength $bare] loads"
    }
}

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/groute.congestion.rpt

# REPORTS
estimate_parasitics -global_routing
report_trunk [partition_clock_pins] [east_strip_edge]
report_stage groute
write_db $build_dir/groute.odb
write_guides $build_dir/groute.guide
