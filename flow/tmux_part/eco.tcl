set clock_tree_built 1
source $::env(FLOW_DIR)/tmux_part/setup.tcl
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
# A free spare of a kind, the head's own first, else one of the allocator's
proc free_spare {quad head master} {
    set spares [concat [find_instances [format {^spare_alloc%d_head%d_[0-9]+$} $quad $head]] \
        [find_instances [format {^spare_alloc%d_[0-9]+$} $quad]]]
    foreach inst $spares {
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

# CROSSING CAP
# Each head's truncate decision becomes full | count >= 160, where count >= 160 is c9 | c8 | c7 & (c6 | c5).
# The count registers give only their complements (QN), so the compare is NAND3(n9, n8, n6 & n5 | n7): an
# AO21 and a NAND3, joined to the decision by an OR2. All three are spares placed beside the decision. The
# decision's driver moves to a net of its own, and the OR2 drives the decision's net, so that every load keeps
# its pin. The SRAM write reads the bank pointer, not the decision, so it keeps the bank-full test alone.
global_route -start_incremental
set touched {}
set spares_used {}
for {set quad 0} {$quad < 3} {incr quad} {
    for {set head 0} {$head < 4} {incr head} {
        set registers [decision_registers $quad $head]
        set decision [decision_net $quad $head $registers]
        set prefix [format {g_quad[%d].u_alloc.g_head[%d].cap_} $quad $head]

        set either [free_spare $quad $head AO21x1_ASAP7_75t_R]
        set either_net [new_net ${prefix}count_low]
        move_pin $either A1 [dict get $registers count6]
        move_pin $either A2 [dict get $registers count5]
        move_pin $either B [dict get $registers count7]
        [$either findITerm Y] connect $either_net

        set compare [free_spare $quad $head NAND3x1_ASAP7_75t_R]
        set compare_net [new_net ${prefix}reached]
        move_pin $compare A [dict get $registers count9]
        move_pin $compare B [dict get $registers count8]
        move_pin $compare C $either_net
        [$compare findITerm Y] connect $compare_net

        set driver [$decision getFirstOutput]
        set full_net [new_net ${prefix}bank_full]
        move_pin [$driver getInst] [[$driver getMTerm] getName] $full_net
        set join [free_spare $quad $head OR2x2_ASAP7_75t_R]
        move_pin $join A $full_net
        move_pin $join B $compare_net
        [$join findITerm Y] connect $decision
        lappend touched $decision

        lappend spares_used $either $compare $join
        puts [format "eco: %s decision %s, capped through %s" [decision_name $quad $head] [$decision getName] \
            [join [lmap inst [list $either $compare $join] { plain_name $inst }] ", "]]
    }
}
puts "eco: [llength $spares_used] spare cells rewired"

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
