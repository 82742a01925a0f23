# Whether a cell ends a path: a register, clock gate or macro
proc ends_path {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc input_loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# Register and macro input pins reached from a net through logic, as instance/pin names
proc fanout_endpoints {net} {
    set seen [dict create [$net getId] 1]
    set endpoints {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        foreach iterm [input_loads $current] {
            set inst [$iterm getInst]
            if {[ends_path $inst]} {
                lappend endpoints "[plain_name $inst]/[[$iterm getMTerm] getName]"
                continue
            }
            foreach next [output_nets $inst] {
                if {![dict exists $seen [$next getId]]} {
                    dict set seen [$next getId] 1
                    lappend todo $next
                }
            }
        }
    }
    return [lsort -unique $endpoints]
}

# Nets reached from a net through at most depth levels of logic, with their levels
proc fanout_levels {net depth} {
    set levels [dict create [$net getId] [list $net 0]]
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        set level [lindex [dict get $levels [$current getId]] 1]
        if {$level == $depth} continue
        foreach iterm [input_loads $current] {
            set inst [$iterm getInst]
            if {[ends_path $inst]} continue
            foreach next [output_nets $inst] {
                if {![dict exists $levels [$next getId]]} {
                    dict set levels [$next getId] [list $next [expr {$level + 1}]]
                    lappend todo $next
                }
            }
        }
    }
    return $levels
}

proc find_instances {pattern} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [plain_name $inst]]} continue
        set inst
    }
}

# Endpoints that take the truncate decision: count and tail rows, bank pointers and the drop register
proc truncate_load_pattern {quad} {
    format {^g_quad\[%d\]\.u_alloc\.(g_row\[[0-9]+\]\.(count|tail)|g_bank\[[01]\]\.pointer|drop_q)[^/]*/D$} $quad
}

# Candidates for the truncate decision of a quad, nearest the pointers first, each as the net, its level and its
# endpoints. Layout repair removes the buffer of the kept decision module and renames nets, so a candidate is a
# net that both pointers' top bits reach and whose fanout covers every row, pointer and drop register of the
# quad.
proc truncate_decisions {quad} {
    set sources {}
    for {set bank 0} {$bank < 2} {incr bank} {
        set flops [find_instances [format {^g_quad\[%d\]\.u_alloc\.g_bank\[%d\]\.pointer\[9\]} $quad $bank]]
        if {[llength $flops] != 1} {
            error "truncate: quad $quad has [llength $flops] top pointer bits in bank $bank"
        }
        lappend sources [lindex [output_nets [lindex $flops 0]] 0]
    }
    set rows [llength [find_instances [format {^g_quad\[%d\]\.u_alloc\.g_row\[[0-9]+\]\.(count|tail)} $quad]]]
    set pointers [llength [find_instances [format {^g_quad\[%d\]\.u_alloc\.g_bank\[[01]\]\.pointer} $quad]]]
    set needed [expr {$rows + $pointers + 1}]

    set first [fanout_levels [lindex $sources 0] 3]
    set second [fanout_levels [lindex $sources 1] 3]
    set candidates {}
    dict for {id entry} $first {
        if {![dict exists $second $id]} continue
        lassign $entry net level
        set level [expr {max($level, [lindex [dict get $second $id] 1])}]
        set loads [lsearch -all -inline -regexp [fanout_endpoints $net] [truncate_load_pattern $quad]]
        if {[llength $loads] == $needed} {
            lappend candidates [list $net $level $loads]
        }
    }
    if {![llength $candidates]} {
        error "truncate: no net of quad $quad reaches all $needed rows, pointers and the drop register"
    }
    return [lsort -integer -index 1 $candidates]
}

# Value of a net from the values of nets around it, through the cells' Liberty functions
proc logic_value {net values} {
    if {[dict exists $values [$net getId]]} {
        return [dict get $values [$net getId]]
    }
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    set function [[$cell find_liberty_port [[$driver getMTerm] getName]] function]
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            dict set inputs [[$iterm getMTerm] getName] [logic_value [$iterm getNet] $values]
        }
    }
    set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* & + |} $function] {[dict get $inputs &]}]
    return [expr [subst $text]]
}

# Nets that the evaluation of a net's cone takes as free. The cone runs back to the pointers and, off their
# fanout, two levels further, so that a signal and its complement from one gate count as one input.
proc side_inputs {net levels} {
    set side_depth [dict create]
    set todo [list [list $net 0]]
    set seen [dict create [$net getId] 1]
    while {[llength $todo]} {
        set todo [lassign $todo entry]
        lassign $entry current depth
        set inst [[$current getFirstOutput] getInst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set input [$iterm getNet]
            if {[dict exists $seen [$input getId]]} continue
            dict set seen [$input getId] 1
            if {[dict exists $levels [$input getId]]} {
                if {[lindex [dict get $levels [$input getId]] 1] > 0} {
                    lappend todo [list $input 0]
                }
                continue
            }
            set driver [$input getFirstOutput]
            if {$depth < 2 && $driver ne "NULL" && ![ends_path [$driver getInst]]} {
                lappend todo [list $input [expr {$depth + 1}]]
            } else {
                dict set side_depth [$input getId] $input
            }
        }
    }
    return [dict values $side_depth]
}

# 1 where the net is the decision itself, 0 where it is its complement. Whatever the side inputs, the net
# must read the same with both banks empty and the opposite with both banks full.
proc truncate_polarity {quad net} {
    set sources {}
    set levels [dict create]
    for {set bank 0} {$bank < 2} {incr bank} {
        set flop [lindex [find_instances [format {^g_quad\[%d\]\.u_alloc\.g_bank\[%d\]\.pointer\[9\]} $quad $bank]] 0]
        foreach iterm [$flop getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend sources [$iterm getNet] [expr {[[$iterm getMTerm] getName] eq "QN"}]
            }
        }
        set levels [dict merge $levels [fanout_levels [lindex $sources end-1] 3]]
    }
    set side [side_inputs $net $levels]
    if {[llength $side] > 12} {
        error "truncate: the decision of quad $quad has [llength $side] side inputs"
    }
    set readings {}
    foreach full {0 1} {
        set reading {}
        for {set pattern 0} {$pattern < (1 << [llength $side])} {incr pattern} {
            set values [dict create]
            foreach {source inverted} $sources {
                dict set values [$source getId] [expr {$full ^ $inverted}]
            }
            set index 0
            foreach input $side {
                dict set values [$input getId] [expr {($pattern >> $index) & 1}]
                incr index
            }
            lappend reading [logic_value $net $values]
        }
        set reading [lsort -unique $reading]
        if {[llength $reading] != 1} {
            error "truncate: [$net getName] of quad $quad depends on more than the bank pointers"
        }
        lappend readings $reading
    }
    if {$readings eq {0 1}} {
        return 1
    } elseif {$readings eq {1 0}} {
        return 0
    }
    error "truncate: [$net getName] of quad $quad does not follow the bank pointers"
}

# Nets on a port of the kept decision module in the synthesized netlist, most significant bit first
proc decide_port_nets {netlist quad port} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set instance [format {tmux_alloc_decide \g_quad[%d].u_alloc.u_decide } $quad]
    set start [string first $instance $text]
    if {$start < 0} {
        error "truncate: no decision module of quad $quad in $netlist"
    }
    set body [string range $text $start [string first ";" $text $start]]
    if {![regexp [format {\.%s\s*\(\{([^\}]*)\}\)} $port] $body -> bits]} {
        error "truncate: no port $port on the decision module of quad $quad"
    }
    lmap bit [split $bits ,] { string trim $bit }
}
