# Modes are func and shift; the layout flow runs both at once with the scan inputs left free, so that shift
# paths get hold repair in the same session as the functional paths.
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

create_clock -name apb_clk -period 10000.0 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CASE ANALYSIS
# Shift enable and test mode are held per mode: off in function, on in shift. The flow leaves them free.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set inputs [get_ports -filter "direction == input"]
set outputs [get_ports -filter "direction == output"]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 4.0 $outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Links and marker
set links [get_ports {link_valid* link_stub* link_bx* mark_valid mark_bx*}]
set_input_delay {*}$core -max 340 $links
set_input_delay {*}$core -min 0 $links

# Output beat
set_output_delay {*}$core -max 310 [get_ports {out_valid out_data*}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data*}]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan ports. Chain 29 runs on the APB clock, the others on the core clock.
set scan_budget [expr {$mode eq "shift" ? 4000 : 310}]
set core_scan_in [get_ports -filter "name != scan_in\[29\]" scan_in*]
set core_scan_out [get_ports -filter "name != scan_out\[29\]" scan_out*]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[29]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[29]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[29]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[29]}]

# Scan inputs and outputs carry shift data only, which moves at 10 ns: outside shift they get twelve core
# periods for setup and keep their hold check where it was.
if {$mode ne "shift"} {
    set_multicycle_path -setup 12 -from $core_scan_in
    set_multicycle_path -hold 11 -from $core_scan_in
    set_multicycle_path -setup 12 -to $core_scan_out
    set_multicycle_path -hold 11 -to $core_scan_out
}

# The flow times function and shift in one session at the functional period, so it gives the shift enable
# and test mode the same twelve periods. Their paths to the APB flops' scan enables would otherwise fall under
# the crossing bound below, counted from the core registers' mean clock arrival.
if {$mode eq "flow"} {
    set_multicycle_path -setup 12 -from [get_ports {scan_en scan_mode}]
    set_multicycle_path -hold 11 -from [get_ports {scan_en scan_mode}]
    set_max_delay -ignore_clock_latency [expr {12 * $core_period}] -from [get_ports {scan_en scan_mode}] \
        -to [get_clocks apb_clk]
}

# RESETS
# The core reset goes to a two-flop synchronizer, so its path is bounded to one core period and carries no
# hold check. The bound counts from the port, since an asynchronous edge keeps no phase to the registers'
# clock arrival.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The APB slave samples the fall of the APB reset directly, so the reset is timed as an APB input. Its rise
# may come at any time, since only the synchronizer's output releases the slave.
set_input_delay {*}$apb -max 4000 [get_ports apb_rst_n]
set_input_delay {*}$apb -min 0 [get_ports apb_rst_n]

# With test mode free, the flow also sees the core reset through the synchronizer's test bypass, which only
# shift uses, so there it has the shift enable's twelve periods.
if {$mode eq "flow"} {
    set_max_delay -ignore_clock_latency [expr {12 * $core_period}] -from [get_ports core_rst_n]
}

# CLOCK CROSSINGS
# APB requests, acknowledges and their data cross on synchronized toggles, with the data held until the
# toggle is seen. Each way is bounded to one core period and carries no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
