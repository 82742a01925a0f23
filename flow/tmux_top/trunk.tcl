# Centre of a pin, in database units
proc pin_centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One buffer of the hand-built trunk at a given place in microns, driven by a net; returns the net it drives.
# Trunk cells and nets are kept out of repair.
proc trunk_stage {name cell input x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

# Earliest and latest insertion of the partition, from the clock tree paths of its timing view (rise, at the
# smallest input slew)
proc view_insertion {file_name} {
    set file [open $file_name]
    set text [read $file]
    close $file
    set bounds {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set pattern [format {timing_type : %s;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $kind]
        if {![regexp $pattern $text -> value]} {
            error "clock: no $kind in $file_name"
        }
        lappend bounds $value
    }
    return $bounds
}

# Latest rising arrival at each pin, averaged
proc mean_arrival {terms} {
    set sum 0.0
    foreach term $terms {
        set sum [expr {$sum + [get_property [term_pin $term] arrival_max_rise]}]
    }
    expr {$sum / [llength $terms]}
}

proc term_pin {term} {
    get_pins [string map {[ \\[ ] \\]} [[$term getInst] getName]]/[[$term getMTerm] getName]
}

# Clock pins of the top's core registers on one side of the east strip's edge
proc group_pins {group east_strip} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} continue
        set east [expr {[lindex [$inst getLocation] 0] / double($dbu) > $east_strip}]
        if {$east == ($group eq "east")} {
            lappend pins $pin
        }
    }
    return $pins
}

# Pad buffers go one at a time ahead of the group's root until its registers' mean arrival is within half a
# stage of the target.
proc pad_group {group root_input target east_strip} {
    set pins [group_pins $group $east_strip]
    set block [ord::get_db_block]
    lassign [[$block findInst [get_full_name [get_cells -of_objects [get_pins $root_input]]]] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set stage 0.0
    set before [mean_arrival $pins]
    for {set count 0} {$count < 60} {incr count} {
        set shortfall [expr {$target - $before}]
        if {$shortfall < $stage / 2 || ($count == 0 && $shortfall < 5.0)} break
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $root_input] -location $location \
            -buffer_name clock_${group}_pad -net_name clock_${group}_pad
        estimate_parasitics -placement
        set after [mean_arrival $pins]
        set stage [expr {$after - $before}]
        set before $after
    }
    puts [format "clock: %s group padded by %d buffers to %.1f ps (target %.1f ps)" $group $count $before $target]
}

# Arrival at each partition pin and the spread of each group of top registers
proc report_trunk {partition_pins east_strip} {
    foreach iterm $partition_pins {
        puts [format "clock: %s at %.1f ps" [[$iterm getInst] getName] \
            [get_property [term_pin $iterm] arrival_max_rise]]
    }
    foreach group {channel east} {
        set arrivals [lmap pin [group_pins $group $east_strip] { get_property $pin arrival_max_rise }]
        set arrivals [lsort -real $arrivals]
        set sum 0.0
        foreach value $arrivals {
            set sum [expr {$sum + $value}]
        }
        puts [format "clock: %s registers %d, %.1f to %.1f ps, mean %.1f ps" $group [llength $arrivals] \
            [lindex $arrivals 0] [lindex $arrivals end] [expr {$sum / [llength $arrivals]}]]
    }
}

# Clock pins of the partitions
proc partition_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend pins [$inst findITerm core_clk]
        }
    }
    return $pins
}

# East edge of the east column of partitions, in microns: the east strip lies beyond it
proc east_strip_edge {} {
    set block [ord::get_db_block]
    set edge 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set edge [expr {max($edge, [[$inst getBBox] xMax])}]
        }
    }
    expr {$edge / double([$block getDbUnitsPerMicron])}
}
