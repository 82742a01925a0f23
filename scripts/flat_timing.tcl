set flat_dir $::env(FLAT_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $flat_dir/$mode.$corner
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}

# LIMITS
set insertion_limit 646.0
set partition_skew_limit 60.0
set die_skew_limit 120.0
set port_spread_limit 30.0

# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*]
        read_liberty [lindex $file 0]
    }
}
read_lef $platform/lef/fakeram_256x64.lef
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_verilog $flat_dir/tmux_part.v
read_verilog $flat_dir/tmux_top.v
link_design -hier tmux_top

set clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc constraints/tmux_top.sdc
set_propagated_clock [all_clocks]

read_spef $flat_dir/tmux_top.spef
set partitions [lsort [lmap cell [get_cells * -filter "is_hierarchical"] { get_full_name $cell }]]
if {[llength $partitions] != 6} {
    fail "[llength $partitions] partitions linked, expected 6"
}
foreach partition $partitions {
    read_spef -path $partition $flat_dir/tmux_part.spef
}

# Port budgets are read again now that every register is timed with its wires.
read_sdc constraints/tmux_top.sdc
set_propagated_clock [all_clocks]

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set file [open $out.timing.rpt w]
puts $file [format "flat %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode $corner \
    $setup $setup_total $hold $hold_total]
close $file
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 10 -format end -digits 1
    report_checks -path_delay min -group_path_count 10 -format end -digits 1
    report_checks -path_delay max -digits 1 -fields {slew cap fanout}
    report_checks -path_delay min -digits 1 -fields {slew cap fanout}
}
set file [open $out.timing.rpt a]
puts $file $text
close $file
if {$setup < 0} {
    fail [format "setup WNS %.1f ps, TNS %.1f ps" $setup $setup_total]
}
if {$hold < 0} {
    fail [format "hold WNS %.1f ps, TNS %.1f ps" $hold $hold_total]
}

# CLOCK SINKS
# Every register's and SRAM's clock pin on the core clock, by its latest rising arrival with the late derate.
set sinks {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    dict set sinks [get_full_name $pin] [get_property $pin arrival_max_rise]
}
foreach pin [get_pins -hierarchical */clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
        dict set sinks [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
}

proc spread {sinks} {
    set values [lsort -real [dict values $sinks]]
    list [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Earliest and latest sink of a group, by name
proc extremes {sinks} {
    set ranked [lsort -real -stride 2 -index 1 $sinks]
    format "earliest %s, latest %s" [lindex $ranked 0] [lindex $ranked end-1]
}

set file [open $out.clock.rpt w]
lassign [spread $sinks] earliest latest mean
set line [format "die: %d sinks, %.1f to %.1f ps, skew %.1f ps" [dict size $sinks] $earliest $latest \
    [expr {$latest - $earliest}]]
puts $line
puts $file $line
puts $file "    [extremes $sinks]"
if {$latest > $insertion_limit} {
    fail [format "insertion %.1f ps at %s, over %.0f ps" $latest \
        [lindex [lsort -real -stride 2 -index 1 $sinks] end-1] $insertion_limit]
}
if {$latest - $earliest > $die_skew_limit} {
    fail [format "skew over the die %.1f ps, over %.0f ps" [expr {$latest - $earliest}] $die_skew_limit]
}

# Within each partition
foreach partition $partitions {
    set inside [dict filter $sinks key $partition/*]
    lassign [spread $inside] earliest latest mean
    set line [format "%s: %d sinks, %.1f to %.1f ps, mean %.1f ps, skew %.2f ps" $partition [dict size $inside] \
        $earliest $latest $mean [expr {$latest - $earliest}]]
    puts $line
    puts $file $line
    puts $file "    [extremes $inside]"
    if {$latest - $earliest > $partition_skew_limit} {
        fail [format "skew in %s %.1f ps, over %.0f ps" $partition [expr {$latest - $earliest}] \
            $partition_skew_limit]
    }
}

# The top's own registers
set top [dict filter $sinks script {pin arrival} {
    expr {[lsearch -exact $partitions [lindex [split $pin /] 0]] < 0}
}]
lassign [spread $top] earliest latest mean
set line [format "top: %d sinks, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" [dict size $top] $earliest \
    $latest $mean [expr {$latest - $earliest}]]
puts $line
puts $file $line
puts $file "    [extremes $top]"

# PORT REGISTERS
# Port budgets count from the mean arrival at the registers behind the link and marker inputs and ahead of the
# outputs, so each group stays close to its own mean.
set groups [dict create \
    inputs [get_fanout -from [get_ports {link_valid* link_stub* link_bx* mark_valid mark_bx*}] -endpoints_only -flat] \
    outputs [get_fanin -to [get_ports {out_valid out_data*}] -startpoints_only -flat]]
dict for {name pins} $groups {
    set group {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock"] {
            set key [get_full_name $clock_pin]
            if {[dict exists $sinks $key]} {
                dict set group $key [dict get $sinks $key]
            }
        }
    }
    if {[dict size $group] == 0} {
        fail "no port registers found for the $name"
        continue
    }
    lassign [spread $group] earliest latest mean
    set off [expr {max($latest - $mean, $mean - $earliest)}]
    set line [format "%s port registers: %d, %.1f to %.1f ps, mean %.1f ps, %.1f ps from the mean" $name \
        [dict size $group] $earliest $latest $mean $off]
    puts $line
    puts $file $line
    if {$off > $port_spread_limit} {
        fail [format "%s port registers %.1f ps from their mean, over %.0f ps" $name $off $port_spread_limit]
    }
}
close $file

# RESULT
set file [open $out.result w]
foreach failure $failures {
    puts $file "FAIL $mode $corner: $failure"
}
puts $file [format "flat %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %s" $mode $corner \
    $setup $setup_total $hold $hold_total [expr {[llength $failures] ? "FAIL" : "PASS"}]]
close $file
puts [format "flat %s %s: setup WNS %.1f ps, hold WNS %.1f ps, %d failures" $mode $corner $setup $hold \
    [llength $failures]]
