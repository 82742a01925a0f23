set ::env(FLOW_CORNERS) $::env(CHECK_CORNER)
source flow/platform.tcl
read_db $::env(CHECK_DB)

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
source flow/truncate.tcl

# RESERVE AT EACH TRUNCATE DECISION
# Two figures a head. The slack of every path through the decision to the loads that the crossing cap
# gates, and the time from the latest of count bits 5 to 9, which the cap's compare reads at their registers,
# to the decision's required time. The reserve is the smaller, and must cover the compare and the gate that joins it.
proc pin_of {net} {
    set driver [$net getFirstOutput]
    sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

proc arrival_of {pin} {
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc required_of {pin} {
    expr {min([get_property $pin arrival_max_rise] + [get_property $pin slack_max_rise],
              [get_property $pin arrival_max_fall] + [get_property $pin slack_max_fall])}
}

set bound $::env(CHECK_SLACK_PS)
set failures 0
set worst {}
for {set quad 0} {$quad < 3} {incr quad} {
    set classes [truncate_load_classes $quad]
    for {set head 0} {$head < 4} {incr head} {
        set registers [decision_registers $quad $head]
        set net [decision_net $quad $head $registers]
        set name [string map {[ \\[ ] \\]} [$net getName]]
        set paths [find_timing_paths -through [get_nets $name] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]

        set class_slack [dict create]
        set unclassed 0
        foreach path $paths {
            set endpoint [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            set class ""
            foreach {key pattern} $classes {
                if {[regexp $pattern $endpoint]} {
                    set class $key
                }
            }
            if {$class eq ""} {
                incr unclassed
                puts "FAIL [decision_name $quad $head]: decision reaches $endpoint, which the cap must not gate"
                continue
            }
            if {![dict exists $class_slack $class] || $slack < [dict get $class_slack $class]} {
                dict set class_slack $class $slack
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $endpoint $name]
            }
        }
        incr failures $unclassed

        set missing {}
        foreach {key pattern} $classes {
            if {![dict exists $class_slack $key]} {
                lappend missing $key
            }
        }
        if {[llength $missing]} {
            puts "FAIL [decision_name $quad $head]: no timed path through the decision to its [join $missing {, }]"
            incr failures
            continue
        }

        set decision_pin [pin_of $net]
        set required [required_of $decision_pin]
        set latest [tcl::mathfunc::max {*}[lmap bit {5 6 7 8 9} { arrival_of [pin_of [dict get $registers count$bit]] }]]
        set lead [expr {$required - $latest}]
        set through [tcl::mathfunc::min {*}[dict values $class_slack]]
        set reserve [expr {min($through, $lead)}]
        puts [format "cap reserve %s: %.1f ps (through the decision %.1f ps: %s; count bits lead the decision's required time by %.1f ps)" \
            [decision_name $quad $head] $reserve $through \
            [join [lmap {key value} $class_slack { format "%s %.1f" $key $value }] ", "] $lead]
        if {$worst eq "" || $reserve < [lindex $worst 0]} {
            set worst [list $reserve $decision_pin $name]
        }
    }
}

if {$worst eq ""} {
    puts "FAIL no decision was timed"
    exit 1
}
puts [format "cap reserve at %s: worst %.1f ps (bound %s ps)" $::env(CHECK_CORNER) [lindex $worst 0] $bound]
if {[lindex $worst 0] < $bound} {
    puts [format "FAIL cap reserve %.1f ps under %s ps" [lindex $worst 0] $bound]
    incr failures
}

# WORST PATH THROUGH A DECISION
report_checks -through [get_nets [lindex $worst 2]] -fields {fanout cap slew} -digits 1
exit [expr {$failures > 0}]
