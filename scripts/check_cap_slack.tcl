set ::env(FLOW_CORNERS) $::env(CHECK_CORNER)
source flow/platform.tcl
read_db $::env(CHECK_DB)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
source flow/truncate.tcl

# SLACK BEHIND THE TRUNCATE DECISION
# Every path through each allocator's decision to the loads that the crossing cap gates: count and tail rows,
# bank pointers and the drop register that feeds the truncation counters. The decision is the candidate
# nearest the loads, so that after the change the paths through the cap's compare count too.
set bound $::env(CHECK_SLACK_PS)
set classes {count {count rows} tail {tail rows} pointer pointers drop_q {drop register}}
set failures 0
set worst {}
for {set quad 0} {$quad < 3} {incr quad} {
    lassign [lindex [truncate_decisions $quad] end] net level loads
    set name [string map {[ \\[ ] \\]} [$net getName]]
    set paths [find_timing_paths -through [get_nets $name] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]

    set class_slack [dict create]
    set timed 0
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[lsearch -exact $loads $endpoint] < 0} continue
        incr timed
        set slack [get_property $path slack]
        dict for {key label} $classes {
            if {[string match "*.$key*" $endpoint]} {
                if {![dict exists $class_slack $key] || $slack < [dict get $class_slack $key]} {
                    dict set class_slack $key $slack
                }
            }
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $endpoint $name]
        }
    }
    set figures [lmap {key label} $classes {
        format "%s %.1f" $label [expr {[dict exists $class_slack $key] ? [dict get $class_slack $key] : "nan"}]
    }]
    puts [format "cap slack quad %d: decision %s, %d of %d loads timed: %s ps" $quad [$net getName] $timed \
        [llength $loads] [join $figures ", "]]
    if {$timed != [llength $loads]} {
        puts "FAIL quad $quad: [expr {[llength $loads] - $timed}] loads of the decision have no timed path through it"
        incr failures
    }
}

puts [format "cap slack at %s: worst %.1f ps at %s (bound %s ps)" $::env(CHECK_CORNER) {*}[lrange $worst 0 1] $bound]
if {[lindex $worst 0] < $bound} {
    puts [format "FAIL cap slack %.1f ps under %s ps" [lindex $worst 0] $bound]
    incr failures
}

# WORST PATH
report_checks -through [get_nets [lindex $worst 2]] -to [get_pins [string map {[ \\[ ] \\] $ \\$} [lindex $worst 1]]] \
    -fields {fanout cap slew} -digits 1
exit [expr {$failures > 0}]
