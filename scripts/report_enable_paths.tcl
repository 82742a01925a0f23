set ::env(FLOW_CORNERS) SS
source flow/platform.tcl
read_db $::env(REPORT_DB)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/tmux_part.sdc
set_propagated_clock [all_clocks]
read_spef $::env(REPORT_SPEF)

# SRAM GATE ENABLES
# Two paths a gate: the worst into its enable, and the worst that starts at an SRAM read, which is the walker
# loop's own.
set reads [get_pins -hierarchical *u_sram.u_macro/rd_out*]
foreach gate [get_cells -hierarchical *g_half*u_gate.u_cell] {
    set enable [get_pins [get_full_name $gate]/ENA]
    puts "enable [get_full_name $gate] worst"
    report_checks -to $enable -format full_clock_expanded -fields {input_pins slew cap} -digits 1
    puts "enable [get_full_name $gate] through SRAM read"
    report_checks -through $reads -to $enable -format full_clock_expanded -fields {input_pins slew cap} -digits 1
}
