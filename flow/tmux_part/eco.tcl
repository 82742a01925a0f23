set clock_tree_built 1
source $::env(FLOW_DIR)/tmux_part/setup.tcl
source $flow_dir/truncate.tcl
source $flow_dir/reports.tcl
set db_block [ord::get_db_block]
file mkdir $build_dir/reports

# LAYERS
# As at the base's global route, so that rerouted nets keep to the same reserves.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10

# NET EDITS
proc free_spare {quad master} {
    foreach inst [find_instances [format {^spare_alloc%d_[0-9]+$} $quad]] {
        if {[[$inst getMaster] getName] ne $master} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            $inst setDoNotTouch 0
            return $inst
        }
    }
    error "eco: no free $master beside the allocator of quad $quad"
}

# Moves a pin to another net and notes both nets for routing
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend ::touched [$iterm getNet]
    }
    $iterm disconnect
    $iterm connect $net
    lappend ::touched $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::db_block $name]
    lappend ::touched $net
    return $net
}

# Load pins of a net and of the buffers and inverters behind it, each with the endpoints that it leads to and
# whether an odd number of inverters stands before it. A buffer or inverter none of whose endpoints takes the
# cap counts as one load.
proc decision_pins {net pattern {inverted 0}} {
    set pins {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        set outputs [output_nets $inst]
        set function {}
        if {[llength $outputs] == 1} {
            set output [[[lindex $outputs 0] getFirstOutput] getMTerm]
            set function [string map {( "" ) "" " " ""} [[$cell find_liberty_port [$output getName]] function]]
        }
        if {$function in {A !A}} {
            set behind [decision_pins [lindex $outputs 0] $pattern [expr {$function eq "A" ? $inverted : !$inverted}]]
            set endpoints [lsort -unique [concat {*}[lmap entry $behind { lindex $entry 1 }]]]
            if {[llength [lsearch -all -regexp $endpoints $pattern]] == 0} {
                lappend pins [list $iterm $endpoints $inverted]
            } else {
                lappend pins {*}$behind
            }
        } elseif {[ends_path $inst]} {
            lappend pins [list $iterm [list "[plain_name $inst]/[[$iterm getMTerm] getName]"] $inverted]
        } else {
            set endpoints {}
            foreach output $outputs {
                lappend endpoints {*}[fanout_endpoints $output]
            }
            lappend pins [list $iterm [lsort -unique $endpoints] $inverted]
        }
    }
    return $pins
}

# CROSSING CAP
# truncate = bank full or count >= 160, where count >= 160 is c9 | c8 | c7 & (c6 | c5). The layout keeps the
# decision as its complement, the store enable, which the cap ANDs with count < 160: an OA21 for c7 & (c6 | c5),
# a NOR4 for count < 160 and an OA21 with one input tied low for the AND. All three are spares beside the
# allocator. The decision's driver moves to a net of its own, the bank's room, and the AND drives the
# decision's net, so that its loads keep their pins.
#
# Synthesis shares the decision with the bank-full test of the SRAM write, which the cap must leave alone. Every
# load whose cone reaches only the write register moves to the bank's room, or behind an inverter of the tree to
# its complement from a spare inverter. A load that reaches both fails the stage.
global_route -start_incremental
set touched {}
set netlist $::env(ECO_SYNTH)
for {set quad 0} {$quad < 3} {incr quad} {
    set decision [lindex [truncate_decisions $quad] 0 0]
    if {[truncate_polarity $quad $decision] != 0} {
        error "eco: quad $quad keeps the truncate decision in true form, which this change does not expect"
    }
    set count [lmap name [decide_port_nets $netlist $quad selected_count] {
        set net [$db_block findNet $name]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            error "eco: selected count net $name of quad $quad has no driver in the layout"
        }
        set net
    }]
    lassign $count c9 c8 c7 c6 c5

    set gated 0
    set kept {}
    foreach entry [decision_pins $decision [truncate_load_pattern $quad]] {
        lassign $entry iterm endpoints inverted
        set capped [llength [lsearch -all -regexp $endpoints [truncate_load_pattern $quad]]]
        if {$capped == [llength $endpoints]} {
            incr gated
        } elseif {$capped == 0} {
            lappend kept [list $iterm $inverted]
        } else {
            error "eco: [plain_name [$iterm getInst]] of quad $quad drives both capped loads and the SRAM write"
        }
    }

    set prefix [format {g_quad[%d].u_alloc.cap_} $quad]
    set high [free_spare $quad OA21x2_ASAP7_75t_R]
    set high_net [new_net ${prefix}count_high]
    move_pin $high A1 $c6
    move_pin $high A2 $c5
    move_pin $high B $c7
    [$high findITerm Y] connect $high_net

    set under [free_spare $quad NOR4xp25_ASAP7_75t_R]
    set under_net [new_net ${prefix}count_under]
    move_pin $under A $c9
    move_pin $under B $c8
    move_pin $under C $high_net
    [$under findITerm Y] connect $under_net

    set driver [$decision getFirstOutput]
    set room_net [new_net ${prefix}bank_room]
    move_pin [$driver getInst] [[$driver getMTerm] getName] $room_net
    set join [free_spare $quad OA21x2_ASAP7_75t_R]
    move_pin $join A1 $under_net
    move_pin $join B $room_net
    [$join findITerm Y] connect $decision
    lappend touched $decision

    set spares [list $high $under $join]
    set full_net {}
    foreach entry $kept {
        lassign $entry iterm inverted
        set net $room_net
        if {$inverted} {
            if {$full_net eq ""} {
                set full [free_spare $quad INVx1_ASAP7_75t_R]
                set full_net [new_net ${prefix}bank_full]
                move_pin $full A $room_net
                [$full findITerm Y] connect $full_net
                lappend spares $full
            }
            set net $full_net
        }
        move_pin [$iterm getInst] [[$iterm getMTerm] getName] $net
    }
    puts [format "eco: quad %d decision %s, %d loads capped through %s, %d kept on the bank-full test (%s)" $quad \
        [$decision getName] $gated [join [lmap inst $spares { plain_name $inst }] ", "] \
        [llength $kept] [join [lmap entry $kept { plain_name [[lindex $entry 0] getInst] }] ", "]]
}

# ROUTING
# Only the nets whose pins changed lose their wires. The global router plans them around the routes in place,
# and the detailed router routes them without moving a cell.
set rerouted [lsort -unique [lmap net $touched { $net getName }]]
foreach name $rerouted {
    set wire [[$db_block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco: [llength $rerouted] nets rerouted"
detailed_route -output_drc $build_dir/reports/eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
puts "eco: [detailed_route_num_drvs] router violations left"

# FILL AND CHECKS
# No cell moves, so the base's fillers still close every row. The call fills only what a change opened.
set fillers {}
foreach vt $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
if {![design_is_routed -verbose]} {
    error "eco: some nets are not routed"
}

# OUTPUTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage eco
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build_dir/final.v
