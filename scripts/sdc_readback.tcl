set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)

# LIBRARIES AND NETLIST
# Kit libraries as shipped
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {R L SL} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*] 0]
    }
}
read_liberty $library_dir/fakeram_256x64.lib
if {[info exists ::env(READBACK_PART_LIB)]} {
    read_liberty $::env(READBACK_PART_LIB)
}
read_verilog $::env(READBACK_NETLIST)
link_design $level
read_spef $::env(READBACK_SPEF)

# READ BACK
# The file must stand alone: it is read with no variable, procedure or other file of the project, and any
# message that reading it gives counts as a failure.
set failures 0
sta::redirect_string_begin
set failed [catch {read_sdc $::env(READBACK_SDC)} error]
set messages [sta::redirect_string_end]
if {$failed} {
    puts "FAIL $level: read_sdc stops: $error"
    incr failures
}
foreach line [split $messages \n] {
    if {[regexp {Warning|Error} $line]} {
        puts "FAIL $level: $line"
        incr failures
    }
}

# PORTS AND CLOCKS
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -no_clock
set unconstrained [sta::redirect_string_end]
foreach line [split [string trim $unconstrained] \n] {
    if {$line ne ""} {
        puts "FAIL $level: $line"
        incr failures
    }
}

# ENDPOINTS
# A register behind a gate that passes only the falling edge still has its clock, so the check on clocks does
# not see it. Every register and output must be an endpoint with a check.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [string trim [sta::redirect_string_end]]
set untimed 0
if {$text ne "" && ![regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> untimed]} {
    puts "FAIL $level: unread check: [lindex [split $text \n] 0]"
    incr failures
}
set endpoints [lmap line [lrange [split $text \n] 1 end] { string trim $line }]
if {[llength $endpoints] != $untimed} {
    puts "FAIL $level: $untimed unconstrained endpoints reported, [llength $endpoints] listed"
    incr failures
}
foreach cell [all_registers] {
    set register([get_full_name $cell]) 1
}
set untimed_registers {}
foreach endpoint $endpoints {
    set cell [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]
    if {[info exists register($cell)]} {
        dict set untimed_registers $cell 1
    }
}
foreach endpoint [lrange $endpoints 0 9] {
    puts "FAIL $level: unconstrained endpoint $endpoint"
}
if {$untimed} {
    puts "FAIL $level: $untimed unconstrained endpoints, [dict size $untimed_registers] registers untimed"
    incr failures
}

set inputs [llength [get_ports -filter "direction == input"]]
set outputs [llength [get_ports -filter "direction == output"]]
set registers [array size register]
puts [format "readback %s %s at %s: %d inputs, %d outputs, %d registers timed, %d untimed, %d unconstrained endpoints, setup WNS %.1f ps, hold WNS %.1f ps, %s" \
    $level $::env(READBACK_SDC) $corner $inputs $outputs [expr {$registers - [dict size $untimed_registers]}] \
    [dict size $untimed_registers] $untimed [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {$failures ? "FAIL" : "PASS"}]]
exit [expr {$failures ? 1 : 0}]
