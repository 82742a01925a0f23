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

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc find_instances {pattern} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [plain_name $inst]]} continue
        set inst
    }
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

# Liberty function of a single-output cell's output, without spaces or brackets
proc cell_function {inst} {
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend outputs [$iterm getMTerm]
        }
    }
    if {[llength $outputs] != 1} {
        return ""
    }
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    set port [$cell find_liberty_port [[lindex $outputs 0] getName]]
    string map {( "" ) "" " " ""} [$port function]
}

# KEPT DECISION MODULES
# Each FIFO head of a quad has its own truncate decision in a kept module, whose cells keep the module's
# path in their names. Nets at its edge are renamed by the layout's repair, so they are found from the
# registers that drive them: the head's parity bit, both banks' full flags and the head's count register.
proc decision_name {quad head} {
    format {g_quad[%d].u_alloc.g_head[%d].u_decide} $quad $head
}

proc decision_cells {quad head} {
    set prefix "[decision_name $quad $head]/"
    set cells [lmap inst [[ord::get_db_block] getInsts] {
        if {[string first $prefix [plain_name $inst]] != 0} continue
        set inst
    }]
    if {![llength $cells]} {
        error "truncate: no cell of [decision_name $quad $head] in the layout"
    }
    return $cells
}

# The register that drives a net through buffers and inverters, as its name and whether the net is its
# complement
proc source_register {net} {
    set inverted 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "truncate: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[ends_path $inst]} {
            if {[[$driver getMTerm] getName] eq "QN"} {
                set inverted [expr {!$inverted}]
            }
            return [list [plain_name $inst] $inverted $net]
        }
        set function [cell_function $inst]
        if {$function ni {A !A}} {
            return {}
        }
        if {$function eq "!A"} {
            set inverted [expr {!$inverted}]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Registers of a head's decision: the output net of each, keyed parity, full0, full1 and count0 to count9.
# Every key names a register output that holds the complement (QN), since the kit's scan flops have no Q.
proc decision_registers {quad head} {
    set link [expr {4 * $quad + $head}]
    set patterns [list parity [format {^g_link\[%d\]\.u_fifo\.head_entry\[60\]} $link]]
    for {set bank 0} {$bank < 2} {incr bank} {
        lappend patterns full$bank [format {^g_quad\[%d\]\.u_alloc\.g_bank\[%d\]\.full[^\[]} $quad $bank]
    }
    for {set bit 0} {$bit < 10} {incr bit} {
        lappend patterns count$bit [format {^g_quad\[%d\]\.u_alloc\.g_head_count\[%d\]\.count\[%d\]} $quad $head $bit]
    }
    set registers [dict create]
    foreach {key pattern} $patterns {
        set flops [find_instances $pattern]
        if {[llength $flops] != 1} {
            error "truncate: [llength $flops] registers match $key of [decision_name $quad $head]"
        }
        set output [[lindex $flops 0] findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            error "truncate: register [plain_name [lindex $flops 0]] has no QN net"
        }
        dict set registers $key [$output getNet]
    }
    return $registers
}

# The decision net of a head: of the module's nets that reach the row clock gates from outside it, the one
# that reads the bank-full test (check_decision below). Repair lets cells outside the module share its inner
# nets, so more than one net reaches the gates.
proc decision_net {quad head registers} {
    # Once the crossing cap is made, the decision is the net of the gate that joins the cap to it.
    set capped [[ord::get_db_block] findNet [format {g_quad[%d].u_alloc.g_head[%d].cap_bank_full} $quad $head]]
    if {$capped ne "NULL"} {
        set loads [input_loads $capped]
        if {[llength $loads] != 1} {
            error "truncate: the cap's bank-full net of [decision_name $quad $head] has [llength $loads] loads"
        }
        set net [lindex [output_nets [[lindex $loads 0] getInst]] 0]
        check_decision $quad $head $net $registers
        return $net
    }

    set cells [decision_cells $quad $head]
    set inside [dict create]
    foreach inst $cells {
        dict set inside [$inst getId] 1
    }
    set found {}
    foreach inst $cells {
        foreach net [output_nets $inst] {
            set outside 0
            foreach iterm [input_loads $net] {
                if {![dict exists $inside [[$iterm getInst] getId]]} {
                    set outside 1
                }
            }
            if {!$outside} continue
            if {![llength [lsearch -all -regexp [fanout_endpoints $net] {\.g_row\[[0-9]+\]\.u_gate\.u_cell/ENA$}]]} continue
            if {[catch {check_decision $quad $head $net $registers}]} continue
            lappend found $net
        }
    }
    # Placement and repair may add buffered copies, which sit behind the decision itself.
    set ids [lmap net $found { $net getId }]
    set roots {}
    foreach net $found {
        set copy 0
        set driver [[$net getFirstOutput] getInst]
        while {[cell_function $driver] in {A !A}} {
            set input [[$driver findITerm A] getNet]
            if {[$input getId] in $ids} {
                set copy 1
                break
            }
            if {[$input getFirstOutput] eq "NULL"} break
            set driver [[$input getFirstOutput] getInst]
            if {[ends_path $driver]} break
        }
        if {!$copy} {
            lappend roots $net
        }
    }
    if {[llength $roots] != 1} {
        error "truncate: [decision_name $quad $head] has [llength $roots] outputs that read the bank-full test"
    }
    return [lindex $roots 0]
}

# Value of a net from the values of nets around it, through the cells' Liberty functions
proc logic_value {net values} {
    if {[dict exists $values [$net getId]]} {
        return [dict get $values [$net getId]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "truncate: [$net getName] has no driver and no given value"
    }
    set inst [$driver getInst]
    if {[ends_path $inst]} {
        error "truncate: [$net getName] comes from a register that the decision does not read"
    }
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

# Whether a decision net reads truncate in true form: with the head's bank full it reads 1, with it empty 0,
# whichever bank the head's parity selects, for counts under the crossing cap. Register outputs are QN.
proc check_decision {quad head net registers} {
    foreach {parity full other expected} {0 1 0 1  0 0 1 0  1 1 0 1  1 0 1 0} {
        foreach count {0 159} {
            set values [dict create [[dict get $registers parity] getId] [expr {!$parity}]]
            dict set values [[dict get $registers full$parity] getId] [expr {!$full}]
            dict set values [[dict get $registers full[expr {!$parity}]] getId] [expr {!$other}]
            for {set bit 0} {$bit < 10} {incr bit} {
                dict set values [[dict get $registers count$bit] getId] [expr {!(($count >> $bit) & 1)}]
            }
            if {[logic_value $net $values] != $expected} {
                error "truncate: [$net getName] of [decision_name $quad $head] does not read the bank-full test"
            }
        }
    }
}

# Endpoints that take a quad's truncate decisions, by class: the row clock gates of the count and tail
# tables, the bank pointers and full flags, the heads' count registers and the drop register that feeds the
# truncation counters.
proc truncate_load_classes {quad} {
    set alloc [format {^g_quad\[%d\]\.u_alloc\.} $quad]
    list \
        rows "${alloc}g_row\\\[\[0-9\]+\\\]\\.u_gate\\.u_cell/ENA\$" \
        pointers "${alloc}g_bank\\\[\[01\]\\\]\\.(pointer|full)\[^/\]*/D\$" \
        heads "${alloc}g_head_count\\\[\[0-3\]\\\]\\.count\[^/\]*/D\$" \
        drop "${alloc}drop_q\[^/\]*/D\$"
}

# CROSSING-CAP RESERVE
# Setup repair sees every path through a truncate decision with the reserve taken off the clock period, so
# the base keeps the room that the crossing cap's compare and gate will take once the base is frozen. The
# constraint is lifted after each repair, so reports and sign-off time the clock alone.
proc hold_cap_reserve {reserve} {
    set names {}
    for {set quad 0} {$quad < 3} {incr quad} {
        for {set head 0} {$head < 4} {incr head} {
            set net [decision_net $quad $head [decision_registers $quad $head]]
            lappend names [string map {[ \\[ ] \\]} [$net getName]]
        }
    }
    set period [get_property [get_clocks core_clk] period]
    set_max_delay [expr {$period - $reserve}] -through [get_nets $names]
    puts "reserve: [llength $names] truncate decisions held to [expr {$period - $reserve}] ps"
    return $names
}

proc lift_cap_reserve {names} {
    unset_path_exceptions -setup -through [get_nets $names]
}
