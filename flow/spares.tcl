# Spare gates for a later functional change, placed beside a group of cells, each with its inputs on a tie
# cell of its own, kept untouched.
proc place_spares {prefix anchor_regexp kinds} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp $anchor_regexp $name] && [$inst isPlaced]} {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        error "spares: no placed cell matches $anchor_regexp"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]

    set made {}
    set index 0
    foreach {master number} $kinds {
        for {set i 0} {$i < $number} {incr i} {
            set spare [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$index]
            set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie$index]
            set low [odb::dbNet_create $block ${prefix}_low$index]
            [$tie findITerm L] connect $low
            foreach iterm [$spare getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $low
                }
            }
            foreach inst [list $spare $tie] {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend made $inst
            }
            incr index
        }
    }
    set_dont_touch [get_cells [lmap inst $made { $inst getName }]]
    puts "spares: $index cells beside $count cells of $anchor_regexp"
}
