source $::env(FLOW_DIR)/tmux_part/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/reports.tcl

# GLOBAL PLACEMENT
# Target density under the 65% band limit, so that growth from repair and the tree stays inside it.
set_routing_layers -signal M2-M6 -clock M4-M6
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# SCAN CHAINS
stitch_scan_chains core_clk {0 1 2 3} scan_in scan_out

# SPARES
# Beside each allocator's truncate decision, of the kinds that the crossing cap needs.
set spare_kinds {OA21x2_ASAP7_75t_R 4 OR4x1_ASAP7_75t_R 2 NOR4xp25_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 4 INVx1_ASAP7_75t_R 4}
for {set quad 0} {$quad < 3} {incr quad} {
    place_spares spare_alloc$quad [format $::env(FLOW_ALLOC_PATTERN) $quad] $spare_kinds
}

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
