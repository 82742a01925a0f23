source flow/platform.tcl
read_db $::env(COUNT_DB)

# CELL LIST
# One line a cell: name, master, place, orientation and the net on each signal pin
proc cell_lines {} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
    }
    return $lines
}

set lines [cell_lines]
set file [open $::env(COUNT_LIST) w]
puts $file [join $lines \n]
close $file
if {![info exists ::env(COUNT_BASE)]} {
    exit 0
}

# CHANGES AGAINST THE BASE
# Fillers and taps are counted apart, since they carry no logic.
set file [open $::env(COUNT_BASE)]
set base [dict create]
foreach line [split [string trim [read $file]] \n] {
    dict set base [lindex $line 0] $line
}
close $file

set kinds {added removed moved resized rewired}
foreach group {logic physical} {
    foreach kind $kinds {
        set count($group,$kind) 0
        set names($group,$kind) {}
    }
}
proc note {group kind name} {
    incr ::count($group,$kind)
    if {[llength $::names($group,$kind)] < 8} {
        lappend ::names($group,$kind) $name
    }
}
proc group_of {master} {
    expr {[regexp {^(FILLER|TAPCELL|DECAP)} $master] ? "physical" : "logic"}
}

set seen [dict create]
foreach line $lines {
    lassign $line name master x y orient pins
    dict set seen $name 1
    set group [group_of $master]
    if {![dict exists $base $name]} {
        note $group added $name
        continue
    }
    lassign [dict get $base $name] - base_master base_x base_y base_orient base_pins
    if {$x != $base_x || $y != $base_y || $orient ne $base_orient} {
        note $group moved $name
    }
    if {$master ne $base_master} {
        note $group resized $name
    }
    if {$pins ne $base_pins} {
        note $group rewired $name
    }
}
dict for {name line} $base {
    if {![dict exists $seen $name]} {
        note [group_of [lindex $line 1]] removed $name
    }
}

foreach group {logic physical} {
    puts [format "eco cells, %s: %s" $group [join [lmap kind $kinds { format "%s %d" $kind $count($group,$kind) }] ", "]]
    foreach kind $kinds {
        if {$count($group,$kind)} {
            puts "  $kind: [join $names($group,$kind) {, }][expr {$count($group,$kind) > 8 ? ", ..." : ""}]"
        }
    }
}
set changed [expr {$count(logic,added) + $count(logic,moved)}]
puts "eco cells added or moved: $changed (limit $::env(COUNT_LIMIT))"
if {$changed > $::env(COUNT_LIMIT)} {
    puts "FAIL $changed cells added or moved, over the limit of $::env(COUNT_LIMIT)"
    exit 1
}
