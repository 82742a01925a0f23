set clock_tree_built 1
set ::SIGNOFF_MODE $::env(FLOW_MODE)
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/setup.tcl
set level $::env(FLOW_LEVEL)
set mode $::SIGNOFF_MODE
set corner $corners
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# Open items of the sign-off, as key patterns
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)} $line -> key] && ![string match #* $key]} {
            lappend pending $key
        }
    }
    close $file
}

proc listed {key} {
    foreach pattern $::pending {
        if {[string match $pattern $key]} {
            return 1
        }
    }
    return 0
}

# ENDPOINTS
# An input port that drives nothing is listed too; unread inputs are a matter of the design's structure.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [lrange [split [string trim $text] \n] 1 end] {
    set name [string trim $line]
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} continue
    lappend unconstrained $name
}
if {[llength $unconstrained] && ![listed $level:constrained]} {
    fail "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 4]"
}

# MACROS
# Placed for good, inside the die, clear of one another
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro [$inst getName] reaches outside the die"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# SUPPLIES
set unjoined 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unjoined
        }
    }
}
if {$unjoined} {
    fail "$unjoined supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net: $message"
    }
}

# ROUTING
if {![design_is_routed -verbose]} {
    fail "some nets are not routed"
}
set report [file join $build_dir reports check_routed.$mode.$corner.drc.rpt]
set violations 0
if {[catch {detailed_route -check_only -output_drc $report} message]} {
    fail "the router's check could not run: [string range $message 0 200]"
} else {
    set file [open $report]
    set violations [regexp -all {violation type} [read $file]]
    close $file
}
if {$violations && ![listed $level:routing]} {
    fail "$violations router violations, see $report"
}

# SLACK
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -global_routing
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup < 0 && ![listed $level:slack:setup/$mode/$corner]} {
    fail [format "setup WNS %.1f ps in %s at %s" $setup $mode $corner]
}
if {$hold < 0 && ![listed $level:slack:hold/$mode/$corner]} {
    fail [format "hold WNS %.1f ps in %s at %s" $hold $mode $corner]
}

# CONSTRAINTS
# Read once more at the end, where the timer's warnings can be caught
with_output_to_variable text { read_sdc $sdc }
set pattern {^\[WARNING STA-\d+\] .*(not found|keeps nothing|does nothing|matches nothing).*$}
set unmatched [regexp -all -line $pattern $text]
if {$unmatched} {
    fail "$unmatched constraints match nothing: [lindex [regexp -line -inline $pattern $text] 0]"
}

puts [format "check_routed %s %s %s: setup WNS %.1f ps, hold WNS %.1f ps, %d router violations, %d failures" \
    $level $mode $corner $setup $hold $violations $failures]
if {$failures} {
    exit 1
}
