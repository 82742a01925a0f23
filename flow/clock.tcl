# SRAM clock pins leave the clock net while the tree is built, so that the tree builder does not put them on
# a macro tree of their own; each then joins the leaf net of the nearest register cluster.
proc detach_macro_clocks {master pin} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set iterm [$inst findITerm $pin]
        lappend detached [list $inst [$iterm getNet]]
        $iterm disconnect
    }
    return $detached
}

# The net above a clock net through buffers alone: a clock gate or any other cell ends the walk.
proc buffered_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# A macro joins only a leaf that its own clock net reaches through buffers, never one behind a clock gate.
proc attach_macro_clocks {detached pin} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers == 0} continue
        lassign [$driver getAvgXY] found x y
        lappend leaves [list $net $x $y [buffered_source $net]]
    }
    foreach entry $detached {
        lassign $entry inst root
        set iterm [$inst findITerm $pin]
        lassign [$iterm getAvgXY] found mx my
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf net x y source
            if {$source ne $root} continue
            set distance [expr {abs($x - $mx) + abs($y - $my)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            set best $root
        }
        $iterm connect $best
        puts "clock: [$inst getName] on [$best getName]"
    }
}
