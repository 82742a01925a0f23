source $::env(FLOW_DIR)/tmux_top/setup.tcl
source $flow_dir/tmux_top/trunk.tcl
source $flow_dir/reports.tcl
source $flow_dir/scan.tcl

# The trunk runs on M6 and M7. Nets that reach registers or partition pins keep the signal layers.
set_routing_layers -signal M2-M7 -clock M6-M7
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK SINKS
# The partitions' clock pins and the top's own registers, found on the clock port's net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [$block findNet [get_full_name [get_nets -of_objects [get_ports core_clk]]]]
set partition_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend partition_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
puts "clock: [llength $partition_pins] partition pins, [llength $register_pins] top registers"

# TRUNK GEOMETRY
# The trunk climbs the west strip from the clock port to the centre channel, runs east to the middle column
# and splits there into three arms of equal length, one for each column of partitions.
set north_bottom [[$block getDieArea] yMax]
set south_top 0
set columns {}
foreach iterm $partition_pins {
    set box [[$iterm getInst] getBBox]
    if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
    lassign [pin_centre $iterm] x y
    dict lappend columns [expr {round($x)}] $iterm
}
set channel_y [expr {($north_bottom + $south_top) / 2.0 / $dbu}]
set column_x [lsort -real [lmap x [dict keys $columns] { expr {$x / double($dbu)} }]]
if {[llength $column_x] != 3} {
    error "clock: expected three columns of partitions, found [llength $column_x]"
}
lassign $column_x west_x middle_x east_x
set arm [expr {($east_x - $west_x) / 4.0}]
lassign [pin_centre [$block findBTerm core_clk]] port_x port_y
set strip_x [expr {$port_x / $dbu}]
puts [format "clock: channel at y %.2f, columns at x %.2f %.2f %.2f, arms of %.1f um" $channel_y $west_x $middle_x \
    $east_x [expr {2 * $arm}]]

# TRUNK
# Trunk buffers about 100 um apart. Each arm has two stages and ends in one buffer for the two partition
# pins of its column; the middle arm runs out east and back so that it is as long as the others.
set trunk_cell BUFx16f_ASAP7_75t_SL
$port_net setSigType CLOCK
set net [trunk_stage clock_root $trunk_cell $port_net $strip_x [expr {$port_y / $dbu + 1.0}]]
set climb [expr {$channel_y - $port_y / $dbu}]
set steps [expr {int(ceil($climb / 100.0))}]
for {set step 1} {$step <= $steps} {incr step} {
    set net [trunk_stage clock_strip_$step $trunk_cell $net $strip_x [expr {$port_y / $dbu + $climb * $step / $steps}]]
}
set run [expr {$middle_x - $strip_x}]
set steps [expr {int(ceil($run / 100.0))}]
for {set step 1} {$step <= $steps} {incr step} {
    set net [trunk_stage clock_channel_$step $trunk_cell $net [expr {$strip_x + $run * $step / $steps}] $channel_y]
}
set centre $net

set arms [dict create \
    west [list [expr {$middle_x - $arm}] $west_x] \
    middle [list [expr {$middle_x + $arm}] $middle_x] \
    east [list [expr {$middle_x + $arm}] $east_x]]
set column_nets {}
dict for {name stops} $arms {
    lassign $stops first last
    set net [trunk_stage clock_${name}_arm $trunk_cell $centre $first $channel_y]
    lappend column_nets [trunk_stage clock_${name}_column $trunk_cell $net $last $channel_y]
}
foreach net $column_nets x $column_x {
    foreach iterm [dict get $columns [expr {round($x * $dbu)}]] {
        $iterm disconnect
        $iterm connect $net
    }
}

# TOP REGISTERS
# Two groups: the east strip, fed by a branch beside the east arm, and the centre channel, fed from the
# centre. Each group gets its own tree below a root buffer, and a chain of pad buffers ahead of that root
# brings its registers to the partitions' registers.
set east_strip [east_strip_edge]
set groups {}
set net [trunk_stage clock_east_branch $trunk_cell $centre [expr {$middle_x + $arm}] $channel_y]
set net [trunk_stage clock_east_reach $trunk_cell $net $east_x $channel_y]
set east_tap [trunk_stage clock_east_strip $trunk_cell $net [expr {$east_strip + 8.0}] $channel_y]
set channel_tap [trunk_stage clock_channel_tap $trunk_cell $centre $middle_x $channel_y]
set group_roots {}
foreach {name tap x} [list east $east_tap [expr {$east_strip + 8.0}] channel $channel_tap $middle_x] {
    set root [trunk_stage clock_${name}_root BUFx12f_ASAP7_75t_SL $tap $x $channel_y]
    dict set group_roots $name $root
}
foreach iterm $register_pins {
    set x [expr {[lindex [[$iterm getInst] getLocation] 0] / double($dbu)}]
    set group [expr {$x > $east_strip ? "east" : "channel"}]
    $iterm disconnect
    $iterm connect [dict get $group_roots $group]
}
detailed_placement
estimate_parasitics -placement

# GROUP TREES
# The tree builder builds below the group roots and the APB clock port only, so the trunk stays as placed.
set apb_net [$block findNet [get_full_name [get_nets -of_objects [get_ports apb_clk]]]]
set tree_nets [list {*}[lmap net [dict values $group_roots] { $net getName }] [$apb_net getName]]
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_buffer BUFx8_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} {*}$tool_cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PADDING
# The partitions' registers arrive at their clock pin's arrival plus the partition's own insertion, which its
# timing view bounds. Most of them sit close to the latest of these paths, a few short branches make the
# earliest, and this estimate of the trunk's wire runs late, so each group's mean arrival is brought to the
# latest by pad buffers ahead of its root.
lassign [view_insertion $views/tmux_part_[lindex $corners 0].lib] earliest partition_insertion
set target [expr {[mean_arrival $partition_pins] + $partition_insertion}]
puts [format "clock: partition insertion %.1f ps, target arrival %.1f ps" $partition_insertion $target]
dict for {name root} $group_roots {
    set root_buffer [[$root getFirstOutput] getInst]
    pad_group $name [$root_buffer getName]/A $target $east_strip
}
detailed_placement
estimate_parasitics -placement
report_trunk $partition_pins $east_strip

# Port budgets now count from the mean arrival at the registers.
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SCAN CHAINS
# Stitched again leaf by leaf on the trees as built, ahead of hold repair, clock by clock as at placement.
estimate_parasitics -placement
restitch_scan_chains core_clk {24 25 26 27 28} scan_in scan_out *sync*
restitch_scan_chains apb_clk {29} scan_in scan_out *sync*
report_scan_hold

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 {*}$tool_repair_options
repair_timing -hold -hold_margin 5 {*}$tool_repair_options
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_clock_latency
report_trunk $partition_pins $east_strip
report_stage cts
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
