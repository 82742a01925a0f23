lassign $argv view_table flat_table label tolerance

proc read_table {path} {
    set figures {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 3} {
            lassign $line port kind value
            dict set figures $kind $port $value
        }
    }
    close $file
    return $figures
}

set view [read_table $view_table]
set flat [read_table $flat_table]
set failures 0

# The worst port is the one that binds the chip: the largest setup, hold and clock to output, and the
# smallest clock to output for hold.
set kinds {
    setup               max "link setup"
    hold                max "link hold"
    clock_to_output_max max "out clock to output, max"
    clock_to_output_min min "out clock to output, min"
}
foreach {kind worst title} $kinds {
    if {![dict exists $view $kind] || ![dict exists $flat $kind]} {
        puts "FAIL $label $title: no figures"
        incr failures
        continue
    }
    set view_ports [dict get $view $kind]
    set flat_ports [dict get $flat $kind]
    if {[lsort [dict keys $view_ports]] ne [lsort [dict keys $flat_ports]]} {
        puts "FAIL $label $title: the view and the flat netlist time different ports"
        incr failures
        continue
    }
    set order [expr {$worst eq "max" ? "-decreasing" : "-increasing"}]
    set binding [lindex [lsort -real -stride 2 -index 1 $order $flat_ports] 0]
    set largest 0.0
    set largest_port ""
    dict for {port value} $flat_ports {
        set difference [expr {[dict get $view_ports $port] - $value}]
        if {abs($difference) >= abs($largest)} {
            set largest $difference
            set largest_port $port
        }
    }
    set view_value [dict get $view_ports $binding]
    set flat_value [dict get $flat_ports $binding]
    set verdict [expr {abs($largest) > $tolerance ? "FAIL" : "ok"}]
    puts [format "%s %s: worst %s view %.2f ps, flat %.2f ps, difference %+.2f ps; largest difference over %d ports %+.2f ps at %s, %s" \
        $label $title $binding $view_value $flat_value [expr {$view_value - $flat_value}] [dict size $flat_ports] \
        $largest $largest_port $verdict]
    if {$verdict eq "FAIL"} {
        incr failures
    }
}

puts [format "%s boundary: %s, tolerance %.1f ps" $label [expr {$failures ? "FAIL" : "PASS"}] $tolerance]
exit [expr {$failures ? 1 : 0}]
