set ::env(FLOW_CORNERS) $::env(CHECK_CORNER)
source flow/platform.tcl
foreach lef [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : {}}] {
    read_lef $lef
}
foreach lib [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : {}}] {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# The limits are on the tree as built, so the on-chip variation derates come off.
unset_timing_derate

# SINKS
# Registers by their clock pins, SRAMs and blocks by the input that their Liberty marks as a clock.
set clock [get_clocks $::env(CHECK_CLOCK)]
set sinks [all_registers -clock $clock -clock_pins]
foreach inst [get_cells *] {
    if {![get_property $inst is_macro]} continue
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend sinks $pin
        }
    }
}
set memory_sinks [lsearch -all -inline -regexp [lmap pin $sinks {
    expr {[get_property [get_cells -of_objects $pin] is_memory] ? [get_full_name $pin] : ""}
}] {.}]

# LATENCIES
# The rising edge's late arrival at each sink, source latency included.
set earliest {}
set latest {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        puts "FAIL [get_full_name $pin] has no clock arrival"
        exit 1
    }
    set entry [list $arrival [get_full_name $pin]]
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest $entry
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest $entry
    }
}

set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "clock %s at %s: %d sinks, insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" \
    $::env(CHECK_CLOCK) $::env(CHECK_CORNER) [llength $sinks] $insertion $::env(CHECK_INSERTION_PS) $skew $::env(CHECK_SKEW_PS)]
puts [format "  earliest %.1f ps at %s" {*}$earliest]
puts [format "  latest %.1f ps at %s" {*}$latest]
if {[llength $memory_sinks]} {
    set memory_arrivals [lsort -real [lmap pin $memory_sinks {get_property [get_pins $pin] arrival_max_rise}]]
    puts [format "  SRAM clock pins: %d, from %.1f to %.1f ps" [llength $memory_sinks] [lindex $memory_arrivals 0] \
        [lindex $memory_arrivals end]]
}

set failures 0
if {$insertion > $::env(CHECK_INSERTION_PS)} {
    puts "FAIL insertion over its limit"
    incr failures
}
if {$skew > $::env(CHECK_SKEW_PS)} {
    puts "FAIL skew over its limit"
    incr failures
}
if {$failures} {
    exit 1
}
puts "PASS"
