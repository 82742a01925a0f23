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

# Chains by location: the flops of one clock are split into equal groups by x, and each group is walked in
# bands of rows, turning at each band, so that neighbours in a chain are neighbours on the die. A flop whose
# name matches avoid_last (a synchronizer's first stage) never ends a chain.
proc stitch_scan_chains {clock_port chains in_port out_port {avoid_last {}} {band 2.7}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_source [[$inst findITerm CLK] getNet]] ne $clock_net} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set chain_count [llength $chains]
    set band_dbu [expr {int($band * $dbu)}]
    for {set index 0} {$index < $chain_count} {incr index} {
        set chain [lindex $chains $index]
        set first [expr {$index * $total / $chain_count}]
        set last [expr {($index + 1) * $total / $chain_count - 1}]
        set ordered {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            set row [expr {$y / $band_dbu}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend ordered [list $inst $row $key]
        }
        set ordered [lsort -integer -index 2 $ordered]
        set ordered [lsort -integer -index 1 $ordered]
        set ordered [lmap flop $ordered { lindex $flop 0 }]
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
