# Holds a placed level to the floorplan and scan targets of the specification.
# Usage: openroad -exit scripts/check_floorplan.tcl with CHECK_LEVEL (tmux_part or tmux_top),
# CHECK_DEF and, for the top, CHECK_PART_LEF.

set level $::env(CHECK_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {$level eq "tmux_top"} {
    read_lef $::env(CHECK_PART_LEF)
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc um {value} {
    expr {$value / double($::dbu)}
}

# PIN EDGE AND LAYER
# Returns {edge layer} of a port's first pin shape: the edge it touches and its routing layer.
proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x0 [um [$box xMin]]
            set y0 [um [$box yMin]]
            set x1 [um [$box xMax]]
            set y1 [um [$box yMax]]
            set edge inside
            if {abs($x0 - $::die_x0) < 0.01} { set edge west }
            if {abs($x1 - $::die_x1) < 0.01} { set edge east }
            if {abs($y0 - $::die_y0) < 0.01} { set edge south }
            if {abs($y1 - $::die_y1) < 0.01} { set edge north }
            return [list $edge $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
    return [list unplaced none 0 0]
}

proc expect_edge {pattern edge {layers {}}} {
    set count 0
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        lassign [pin_place $bterm] seen layer
        if {$seen ne $edge} {
            fail "pin $name on the $seen edge, expected $edge"
        }
        if {[llength $layers] && $layer ni $layers} {
            fail "pin $name on $layer, expected [join $layers { or }]"
        }
    }
    if {$count == 0} {
        fail "no pin matches $pattern"
    }
    return $count
}

# Highest routing layer of any pin
proc check_pin_layers {top_layer} {
    set tech [ord::get_db_tech]
    set limit [[$tech findLayer $top_layer] getRoutingLevel]
    foreach bterm [$::block getBTerms] {
        lassign [pin_place $bterm] edge layer
        if {$layer eq "none"} {
            fail "pin [$bterm getName] has no shape"
            continue
        }
        if {[[$tech findLayer $layer] getRoutingLevel] > $limit} {
            fail "pin [$bterm getName] on $layer, above $top_layer"
        }
    }
}

# UTILIZATION AND SCAN
proc check_cells {max_utilization} {
    set core [$::block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    set plain 0
    set flops 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
            fail "instance [$inst getName] is not placed"
        }
        set name [$master getName]
        if {[string match "tmux_part" $name]} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {[string match DFF* $name]} { incr plain }
        if {[string match SDF* $name]} { incr flops }
    }
    set utilization [expr {100.0 * $used / $core_area}]
    puts [format "utilization %.1f%% of %.0f um2 (limit %.1f%%)" $utilization $core_area $max_utilization]
    if {$utilization > $max_utilization} {
        fail [format "utilization %.1f%% over %.1f%%" $utilization $max_utilization]
    }
    puts "scan flops $flops, plain flops $plain"
    if {$plain > 0} {
        fail "$plain flops are not scan flops"
    }
}

# ROUTING LAYERS IN THE FLOW'S SETTINGS
proc check_flow_layers {top_layer} {
    set found 0
    foreach script [glob -nocomplain flow/$::level/*.tcl] {
        set file [open $script]
        set text [read $file]
        close $file
        foreach {line layers} [regexp -all -inline -- {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
            incr found
            if {![string match "*-$top_layer" $layers]} {
                fail "$script routes signals on $layers, expected up to $top_layer"
            }
        }
    }
    if {!$found} {
        fail "no set_routing_layers in flow/$::level"
    }
}

# PARTITION
if {$level eq "tmux_part"} {
    check_pin_layers M6
    check_flow_layers M6
    expect_edge "link_*" north
    expect_edge "lane_in*" west M4
    expect_edge "lane_out*" east M4
    foreach pattern {tl_* reg_* rst core_clk scan_*} {
        expect_edge $pattern south
    }
    lassign [pin_place [$block findBTerm core_clk]] edge layer x
    if {abs($x - ($die_x0 + $die_x1) / 2) > 0.1 * ($die_x1 - $die_x0)} {
        fail [format "core_clk at x %.1f, not at the middle of the channel edge" $x]
    }

    # SRAM pairs face each quad's column: the west pair mirrored, the east pair in R0
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
            lappend srams $inst
        }
    }
    if {[llength $srams] != 12} {
        fail "[llength $srams] SRAMs, expected 12"
    }
    foreach inst $srams {
        set orientation [$inst getOrient]
        set box [$inst getBBox]
        set x [um [$box xMin]]
        set partner 0
        foreach other $srams {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box yMin] != [$box yMin]} continue
            if {$orientation eq "MY" && [$other getOrient] eq "R0" && [$other_box xMin] > [$box xMax]} { incr partner }
            if {$orientation eq "R0" && [$other getOrient] eq "MY" && [$other_box xMax] < [$box xMin]} { incr partner }
        }
        if {$orientation ni {MY R0}} {
            fail "SRAM [$inst getName] in $orientation"
        } elseif {$partner == 0} {
            fail "SRAM [$inst getName] has no partner facing it across a column"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "SRAM [$inst getName] is not fixed"
        }
    }

    # Halo: no standard cell within 1 um of an SRAM
    foreach inst $srams {
        set box [$inst getBBox]
        set reach [expr {int(1.0 * $dbu)}]
        foreach other [$block getInsts] {
            if {[[$other getMaster] isBlock]} continue
            set other_box [$other getBBox]
            if {[$other_box xMax] > [$box xMin] - $reach && [$other_box xMin] < [$box xMax] + $reach
                && [$other_box yMax] > [$box yMin] - $reach && [$other_box yMin] < [$box yMax] + $reach} {
                fail "cell [$other getName] inside the keep-out of [$inst getName]"
                break
            }
        }
    }

    check_cells 63.0
}

# TOP
if {$level eq "tmux_top"} {
    check_pin_layers M7
    check_flow_layers M7
    set width [expr {$die_x1 - $die_x0}]
    set height [expr {$die_y1 - $die_y0}]
    if {abs($width / $height - 2.0) > 0.02} {
        fail [format "die %.1f x %.1f um is not 2:1" $width $height]
    }
    foreach pattern {out_*} {
        expect_edge $pattern east
    }
    foreach pattern {apb_* mark_* scan_* core_rst_n} {
        expect_edge $pattern west
    }

    # Links 0 to 35 north, 36 to 71 south
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^link_(valid|stub|bx)\[(\d+)\]$} $name -> field bit]} continue
        set link [expr {$field eq "valid" ? $bit : ($field eq "stub" ? $bit / 55 : $bit / 6)}]
        set edge [lindex [pin_place $bterm] 0]
        set expected [expr {$link < 36 ? "north" : "south"}]
        if {$edge ne $expected} {
            fail "pin $name of link $link on the $edge edge, expected $expected"
        }
    }

    # Clock pin at the south-west corner
    lassign [pin_place [$block findBTerm core_clk]] edge layer x y
    if {$x - $die_x0 > 30 || $y - $die_y0 > 30} {
        fail [format "core_clk at (%.1f, %.1f), not at the south-west corner" $x $y]
    }

    # Partitions: north row R0, south row MX, channels at most 12 um
    set north {}
    set south {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tmux_part"} continue
        set box [$inst getBBox]
        if {[um [$box yMin]] > ($die_y0 + $die_y1) / 2 - 1} {
            lappend north $inst
            set expected R0
        } else {
            lappend south $inst
            set expected MX
        }
        if {[$inst getOrient] ne $expected} {
            fail "partition [$inst getName] in [$inst getOrient], expected $expected"
        }
    }
    if {[llength $north] != 3 || [llength $south] != 3} {
        fail "partitions: [llength $north] north and [llength $south] south, expected 3 and 3"
    }
    foreach row [list $north $south] {
        set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
        for {set index 1} {$index < [llength $row]} {incr index} {
            set gap [um [expr {[[[lindex $row $index] getBBox] xMin] - [[[lindex $row $index-1] getBBox] xMax]}]]
            if {$gap > 12.0 || $gap < 0} {
                fail [format "column channel of %.2f um between [[lindex $row $index-1] getName] and [[lindex $row $index] getName]" $gap]
            }
        }
    }
    if {[llength $north] && [llength $south]} {
        set gap [um [expr {[[[lindex $north 0] getBBox] yMin] - [[[lindex $south 0] getBBox] yMax]}]]
        if {$gap > 12.0 || $gap < 0} {
            fail [format "centre channel of %.2f um" $gap]
        }
    }

    check_cells 100.0
}

if {$failures} {
    puts "FLOORPLAN CHECK FAIL $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
