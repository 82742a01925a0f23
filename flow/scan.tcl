# Plain flops become scan flops of the same size and threshold, with their own output looped back to scan in
# until the chains are stitched after placement.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
            continue
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] ${name}__scan]
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block ${name}__qn]
        }
        foreach pin {D CLK} {
            [$scan findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$scan findITerm QN] connect $output
        [$scan findITerm SI] connect $output
        [$scan findITerm SE] connect $enable_net
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    puts "scan: $swapped flops swapped"
    return $swapped
}

# Chains by location: the flops of one clock are walked from the scan ports, each step to the nearest flop
# not yet taken, and the walk is cut into chains of equal length, so that neighbours in a chain are
# neighbours on the die.
proc stitch_scan_chains {clock_port chains in_port out_port {avoid_last {}}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [clock_flops $clock_port] {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    lassign [[$block findBTerm "$in_port\[[lindex $chains 0]\]"] getFirstPinLocation] found start_x start_y
    set walk [nearest_neighbour_walk $flops $start_x $start_y [expr {10 * [$block getDbUnitsPerMicron]}]]
    connect_chains $walk $clock_port $chains $in_port $out_port $avoid_last
}

# Chains again once the tree is built, leaf by leaf. The flops of one leaf buffer stay together, walked from
# where the chain enters the leaf, so that all but one stitch a leaf run between flops that the same buffer
# clocks and meet hold unaided. The leaves follow a nearest-neighbour walk.
#
# A stitch into another leaf needs hold buffers when that leaf's clock comes later. Among the leaves within
# reach_um of the nearest one, the walk therefore takes the nearest that the clock reaches no later than the
# leaf it leaves, as timed at the fast corner: the launch at its early arrival, the capture at its late
# arrival, and the part of the two clock paths up to their last common net counted once (late over early
# is the derate's ratio). Where no such leaf is within reach, it takes the one closest to meeting that rule.
# The reach stays short, because a longer stitch loads the flop's output, and repair then upsizes flops on
# functional paths.
proc restitch_scan_chains {clock_port chains in_port out_port {avoid_last {}} {reach_um 2}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set derate_ratio [expr {1.05 / 0.95}]

    # LEAVES
    set leaves {}
    foreach inst [clock_flops $clock_port] {
        set net [[$inst findITerm CLK] getNet]
        dict lappend leaves [$net getName] $inst
    }
    set leaf_names [dict keys $leaves]
    set count [llength $leaf_names]
    for {set leaf 0} {$leaf < $count} {incr leaf} {
        set insts [dict get $leaves [lindex $leaf_names $leaf]]
        set flops($leaf) {}
        set sum 0.0
        set x0 {}
        foreach inst $insts {
            lassign [$inst getLocation] x y
            lappend flops($leaf) [list $inst $x $y]
            set sum [expr {$sum + [early_arrival [$inst getName]/CLK]}]
            if {$x0 eq ""} {
                lassign [list $x $y $x $y] x0 y0 x1 y1
            }
            lassign [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]] x0 y0 x1 y1
        }
        set box($leaf) [list $x0 $y0 $x1 $y1]
        set arrival($leaf) [expr {$sum / [llength $insts]}]
        set ancestors($leaf) [clock_ancestors [$block findNet [lindex $leaf_names $leaf]]]
    }

    # LEAF WALK
    lassign [[$block findBTerm "$in_port\[[lindex $chains 0]\]"] getFirstPinLocation] found x y
    set reach [expr {$reach_um * $dbu}]
    set left {}
    for {set leaf 0} {$leaf < $count} {incr leaf} {
        lappend left $leaf
    }
    set walk {}
    set current -1
    set joins 0
    set late_joins 0
    while {[llength $left]} {
        set nearest {}
        foreach leaf $left {
            lassign $box($leaf) x0 y0 x1 y1
            set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
            lappend nearest [list $leaf $distance]
        }
        set nearest [lsort -integer -index 1 $nearest]
        set limit [expr {[lindex $nearest 0 1] + $reach}]
        set next [lindex $nearest 0 0]
        if {$current >= 0} {
            set best {}
            foreach item $nearest {
                lassign $item leaf distance
                if {$distance > $limit} break
                set common [common_arrival $ancestors($current) $ancestors($leaf)]
                set margin [expr {$arrival($current) - $derate_ratio * $arrival($leaf) + ($derate_ratio - 1) * $common}]
                if {$margin >= 0} {
                    set best [list $leaf $margin]
                    break
                }
                if {$best eq "" || $margin > [lindex $best 1]} {
                    set best [list $leaf $margin]
                }
            }
            lassign $best next margin
            incr joins
            if {$margin < 0} {
                incr late_joins
            }
        }
        set inside [nearest_neighbour_walk $flops($next) $x $y $reach]
        lappend walk {*}$inside
        lassign [[lindex $inside end] getLocation] x y
        set left [lsearch -all -inline -not -exact $left $next]
        set current $next
    }
    puts "scan: $clock_port restitched over $count leaves, $late_joins of $joins steps between leaves into a later leaf"
    connect_chains $walk $clock_port $chains $in_port $out_port $avoid_last
}

# Fast-corner early arrival of the clock at a pin, in the session's time unit
proc early_arrival {pin_name} {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival eq "" || [string is double -strict $arrival] == 0 || abs($arrival) > 1e6} {
        error "scan: no clock arrival at $pin_name"
    }
    return $arrival
}

# The nets from a leaf up to the clock port, each with the early arrival at its driver's output
proc clock_ancestors {net} {
    set chain {}
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend chain [list [$net getName] [early_arrival [$inst getName]/[[$driver getMTerm] getName]]]
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return $chain
}

# Early arrival at the driver of the last net that two clock paths share, or zero at the port
proc common_arrival {first second} {
    set names [lmap item $second { lindex $item 0 }]
    foreach item $first {
        if {[lindex $item 0] in $names} {
            return [lindex $item 1]
        }
    }
    return 0.0
}

# Flops clocked from a port, through buffers and clock gates
proc clock_flops {clock_port} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_source [[$inst findITerm CLK] getNet]] ne $clock_net} continue
        lappend flops $inst
    }
    return $flops
}

# Cuts a walk of flops into chains of equal length and joins each from its scan-in port to its scan-out port. A
# flop whose name matches avoid_last (a synchronizer's first stage) never ends a chain. Port buffers stay in
# place (repair may have made them delay cells), and buffers left driving nothing by the old stitches are
# removed.
proc connect_chains {walk clock_port chains in_port out_port avoid_last} {
    set block [ord::get_db_block]
    set total [llength $walk]
    set chain_count [llength $chains]
    set old_nets {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set chain [lindex $chains $index]
        set first [expr {$index * $total / $chain_count}]
        set last [expr {($index + 1) * $total / $chain_count - 1}]
        set ordered [lrange $walk $first $last]
        if {$avoid_last ne ""} {
            set end [expr {[llength $ordered] - 1}]
            while {$end > 0 && [string match $avoid_last [[lindex $ordered $end] getName]]} {
                incr end -1
            }
            set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]
        }

        set net [through_buffers [[$block findBTerm "$in_port\[$chain\]"] getNet]]
        foreach inst $ordered {
            set scan_in [$inst findITerm SI]
            if {[$scan_in getNet] ne "NULL" && [$scan_in getNet] ne $net} {
                lappend old_nets [$scan_in getNet]
            }
            $scan_in disconnect
            $scan_in connect $net
            set net [[$inst findITerm QN] getNet]
        }
        set port [$block findBTerm "$out_port\[$chain\]"]
        set port_net [$port getNet]
        set port_buffer [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
        if {$port_buffer ne "NULL" && [regexp {^(BUF|HB)} [[[$port_buffer getInst] getMaster] getName]]} {
            set input [[$port_buffer getInst] findITerm A]
            if {[$input getNet] ne $net} {
                lappend old_nets [$input getNet]
                $input disconnect
                $input connect $net
            }
        } elseif {$port_net ne $net} {
            if {$port_net ne "NULL"} {
                lappend old_nets $port_net
            }
            $port disconnect
            $port connect $net
        }
        puts "scan: chain $chain on $clock_port holds [llength $ordered] flops"
    }
    set removed 0
    foreach net [lsort -unique $old_nets] {
        incr removed [remove_dead_buffers $net]
    }
    if {$removed} {
        puts "scan: $removed buffers of the old stitches removed"
    }
}

# The net behind a port's chain of buffers, if the port drives only buffers in series
proc through_buffers {net} {
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# Removes buffers, inverters and tie cells that drive a net no port and no input reads, back along their
# inputs, and returns how many went. Any other driver stays, so that no logic is lost.
proc remove_dead_buffers {net} {
    if {[catch {$net getName}] || [llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
        return 0
    }
    set pin [$inst findITerm A]
    set input [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    expr {1 + ($input eq "NULL" ? 0 : [remove_dead_buffers $input])}
}

# Hold at the fast corner of every scan input, before repair: how many stitches miss it, within a leaf and
# between two
proc report_scan_hold {} {
    set counts [dict create same 0 same_late 0 other 0 other_late 0]
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SI"] {
        set flop [get_cells -of_objects $pin]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set kind other
        if {[llength $driver] == 1 && [get_property $driver lib_pin_name] eq "QN"} {
            set launch [get_cells -of_objects $driver]
            set clock_of [lmap cell [list $launch $flop] { get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]] }]
            if {[lindex $clock_of 0] eq [lindex $clock_of 1]} {
                set kind same
            }
        }
        dict incr counts $kind
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < 0} {
            dict incr counts ${kind}_late
        }
    }
    puts [format "scan: hold missed before repair at %d of %d stitches within a leaf, %d of %d other scan inputs" \
        [dict get $counts same_late] [dict get $counts same] [dict get $counts other_late] [dict get $counts other]]
}

# Orders {inst x y} items by always stepping to the nearest one left, found in square bins of the given
# size by widening rings around the current place.
proc nearest_neighbour_walk {items x y bin} {
    array set bins {}
    set index 0
    foreach item $items {
        lassign $item inst ix iy
        lappend bins([expr {$ix / $bin}],[expr {$iy / $bin}]) $index
        set place($index) [list $ix $iy]
        set object($index) $inst
        incr index
    }
    set left $index
    set walk {}
    while {$left > 0} {
        set bx [expr {$x / $bin}]
        set by [expr {$y / $bin}]
        set best -1
        set best_distance 0
        for {set ring 0} {$best < 0 || $ring * $bin <= $best_distance + $bin} {incr ring} {
            for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
                for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
                    if {max(abs($i - $bx), abs($j - $by)) != $ring} continue
                    if {![info exists bins($i,$j)]} continue
                    foreach candidate $bins($i,$j) {
                        lassign $place($candidate) cx cy
                        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                        if {$best < 0 || $distance < $best_distance} {
                            set best $candidate
                            set best_distance $distance
                        }
                    }
                }
            }
        }
        lassign $place($best) x y
        set key [expr {$x / $bin}],[expr {$y / $bin}]
        set bins($key) [lsearch -all -inline -not -exact $bins($key) $best]
        if {![llength $bins($key)]} {
            unset bins($key)
        }
        lappend walk $object($best)
        incr left -1
    }
    return $walk
}

# The net at the root of a clock: back through buffers and clock gates to a port.
proc clock_source {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    return $net
}

# Removes a net that no port and no input reads, with the cells that only drive it, back to the first net that
# has another reader.
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                return
            }
        }
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        remove_dead_net $input
    }
}
