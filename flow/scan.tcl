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
# neighbours on the die. A flop whose name matches avoid_last (a synchronizer's first stage) never ends a
# chain.
proc stitch_scan_chains {clock_port chains in_port out_port {avoid_last {}}} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_source [[$inst findITerm CLK] getNet]] ne $clock_net} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    lassign [[$block findBTerm "$in_port\[[lindex $chains 0]\]"] getFirstPinLocation] found start_x start_y
    set walk [nearest_neighbour_walk $flops $start_x $start_y [expr {10 * [$block getDbUnitsPerMicron]}]]
    set total [llength $walk]
    set chain_count [llength $chains]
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

        set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
        foreach inst $ordered {
            set scan_in [$inst findITerm SI]
            $scan_in disconnect
            $scan_in connect $net
            set net [[$inst findITerm QN] getNet]
        }
        set port [$block findBTerm "$out_port\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $net
        if {$old ne "NULL" && $old ne $net} {
            remove_dead_net $old
        }
        puts "scan: chain $chain on $clock_port holds [llength $ordered] flops"
    }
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
