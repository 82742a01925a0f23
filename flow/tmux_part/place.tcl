source $::env(FLOW_DIR)/tmux_part/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/clock.tcl
source $flow_dir/reports.tcl

# GLOBAL PLACEMENT
# Target density under the 65% band limit, so that growth from repair and the tree stays inside it.
set_routing_layers -signal M2-M6 -clock M4-M6
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# SRAM CLOCK GATES
place_macro_clock_gates fakeram_256x64 clk

# SCAN CHAINS
stitch_scan_chains core_clk {0 1 2 3} scan_in scan_out

# SPARES
# Of the kinds that the crossing cap needs. Each head's truncate decision gets an AO21 and a NAND3 for the
# compare and an OR2 that joins it to the decision, placed beside the decision's driver so that the change adds
# no long wire to the loop. Each allocator keeps one more of each, buffers and inverters.
set head_kinds {AO21x1_ASAP7_75t_R 1 NAND3x1_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1}
set alloc_kinds {AO21x1_ASAP7_75t_R 1 NAND3x1_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 4 INVx1_ASAP7_75t_R 4}
for {set quad 0} {$quad < 3} {incr quad} {
    for {set head 0} {$head < 4} {incr head} {
        set decision [decision_net $quad $head [decision_registers $quad $head]]
        set driver [plain_name [[$decision getFirstOutput] getInst]]
        set anchor [string map {[ {\[} ] {\]} . {\.} $ {\$}} $driver]
        place_spares spare_alloc${quad}_head$head "^$anchor\$" $head_kinds
    }
    place_spares spare_alloc$quad [format $::env(FLOW_ALLOC_PATTERN) $quad] $alloc_kinds
}

# REPAIR
# Every port that switches gets a buffer of its own.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Link and lane inputs meet hold against the mean clock arrival at the registers with nothing outside
# counted as minimum delay, and each needs about 35 ps at FF beyond its buffer. Their port buffers are
# therefore delay cells, which give that in one cell where hold repair would add two or three.
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set swapped 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp {^(link_|lane_in)} [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUFx2_* [[$inst getMaster] getName]]} {
            $inst swapMaster $delay_master
            incr swapped
        }
    }
}
puts "place: $swapped port buffers made delay cells"
repair_design
# Setup keeps 5 ps in hand here. The tree and global route repair setup again on closer estimates, and more in
# hand at this stage only upsized cells that the partition's 63% utilization cannot spare.
set reserved [hold_cap_reserve $cap_reserve]
repair_timing -setup -setup_margin 5
lift_cap_reserve $reserved
detailed_placement
check_placement -verbose
optimize_mirroring

# REPORTS
estimate_parasitics -placement
report_stage place
write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
