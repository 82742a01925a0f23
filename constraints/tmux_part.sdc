# Modes are func and shift; the layout flow runs both at once with scan_en left free, so that shift paths get
# hold repair in the same session as the functional paths.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
set core_period 779.4
if {$mode eq "shift"} {
    set core_period 10000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# DERATES
# Timing views for the top are written without the 5%, which the top puts on the whole block, so that it counts
# once. The SRAM has a typical view only and takes 10% in all.
if {[info exists ::env(TIMING_VIEW)]} {
    set_timing_derate -early 0.95 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late 1.05 -cell_delay [get_lib_cells */fakeram_256x64]
} else {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
}

# CASE ANALYSIS
# Shift enable is held per mode: off in function, on in shift. The flow leaves it free.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
set inputs [get_ports -filter "direction == input"]
set outputs [get_ports -filter "direction == output"]
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
}
set_load 3.0 $outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Links come straight from the die edge through one port buffer.
set links [get_ports {link_valid* link_stub* link_bx*}]
set_input_delay {*}$outside -max 380 $links
set_input_delay {*}$outside -min 0 $links

# Lanes run register to register across the column channel, split evenly.
set_input_delay {*}$outside -max 430 [get_ports lane_in*]
set_input_delay {*}$outside -min 0 [get_ports lane_in*]
set_output_delay {*}$outside -max 430 [get_ports lane_out*]
set_output_delay {*}$outside -min 0 [get_ports lane_out*]

# Timeline levels, register bus and reset come from the top's registers.
set control [get_ports {rst tl_* reg_valid reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 450 $control
set_input_delay {*}$outside -min 0 $control
set_output_delay {*}$outside -max 450 [get_ports reg_rdata*]
set_output_delay {*}$outside -min 0 [get_ports reg_rdata*]

# Scan ports. The flow times the shift enable at the functional period only to give it a buffer tree, so it
# takes a short budget there.
set scan_budget [expr {$mode eq "shift" ? 4000 : 450}]
set enable_budget [expr {$mode eq "flow" ? 100 : $scan_budget}]
set_input_delay {*}$outside -max $enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
