set clock_tree_built 1
source $::env(FLOW_DIR)/tmux_top/setup.tcl
source $flow_dir/tmux_top/trunk.tcl
source $flow_dir/reports.tcl

# DATABASE
# Written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def

# The netlist leaves out the cells that hold no logic.
set empty {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
            lappend empty [$master getName]
        }
    }
}
write_verilog -remove_cells $empty $build_dir/final.v

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# REPORTS
report_trunk [partition_clock_pins] [east_strip_edge]
report_clock_latency
report_stage final
