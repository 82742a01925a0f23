# SRAM clock pins leave the clock net while the tree is built, so that the tree builder does not put them on
# a macro tree of their own. Each then gets a leaf buffer of its own beside its pin, fed where the nearest
# register leaf is fed, so that it arrives with the registers and adds its 25 fF pin to no register leaf.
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
proc attach_macro_clocks {detached pin buffer} {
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
            $iterm connect $root
            puts "clock: [$inst getName] on [$root getName]"
            continue
        }

        set feed [[[$best getFirstOutput] getInst] findITerm A]
        set name [$inst getName]
        regsub -all {[^A-Za-z0-9]+} $name _ label
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] clkbuf_macro_$label]
        set net [odb::dbNet_create $block clknet_macro_$label]
        $net setSigType CLOCK
        [$leaf findITerm A] connect [$feed getNet]
        [$leaf findITerm Y] connect $net
        $iterm connect $net
        $leaf setLocation [expr {int($mx)}] [expr {int($my)}]
        $leaf setPlacementStatus PLACED
        puts "clock: $name on [$net getName] from [[$feed getNet] getName]"
    }
}
