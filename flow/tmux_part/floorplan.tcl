source $::env(FLOW_DIR)/tmux_part/setup.tcl
source $flow_dir/scan.tcl

# OUTLINE
# 549 rows by 3560 sites, the most that keeps the die within 28,500 um2. The height is 6 nm off the M4 pitch,
# so a copy mirrored about x keeps its lane pins on the top's M4 tracks when its origin stands 18 nm above a
# multiple of 48 nm.
set die_width 192.24
set die_height 148.23
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# LANE PINS
# M4 only, one pin a track, along the west and east edges from the channel edge up. lane_out lanes 3 to 8
# stand level with lane_in lanes 0 to 5, so the top joins its neighbours by straight wires.
# Pins snap half their length inside the edge, which the placer reports for each one.
suppress_message PPL 70
set m4_offset 0.012
set m4_pitch 0.048
set first_track 21
proc track_y {track} {
    expr {$::m4_offset + $track * $::m4_pitch}
}
for {set bit 0} {$bit < 348} {incr bit} {
    place_pin -pin_name "lane_in\[$bit\]" -layer M4 -location [list 0 [track_y [expr {$first_track + $bit}]]] \
        -force_to_die_boundary
}
for {set bit 0} {$bit < 522} {incr bit} {
    set slot [expr {$bit >= 174 ? $bit - 174 : 348 + $bit}]
    place_pin -pin_name "lane_out\[$bit\]" -layer M4 -location [list $die_width [track_y [expr {$first_track + $slot}]]] \
        -force_to_die_boundary
}
set lane_top [track_y [expr {$first_track + 522}]]

# LINK PINS
# M5 on the north edge, each link over its own quad: valid, tag, then stub, five tracks apart.
set m5_offset 0.012
set m5_pitch 0.048
set link_width [expr {$die_width / 12}]
for {set link 0} {$link < 12} {incr link} {
    set names [list "link_valid\[$link\]"]
    for {set bit 0} {$bit < 6} {incr bit} {
        lappend names "link_bx\[[expr {6 * $link + $bit}]\]"
    }
    for {set bit 0} {$bit < 55} {incr bit} {
        lappend names "link_stub\[[expr {55 * $link + $bit}]\]"
    }
    set start [expr {$link * $link_width + ($link_width - 5 * $m5_pitch * [llength $names]) / 2}]
    set track [expr {int(ceil(($start - $m5_offset) / $m5_pitch))}]
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list [expr {$m5_offset + $track * $m5_pitch}] $die_height] \
            -force_to_die_boundary
        incr track 5
    }
}

# CHANNEL EDGE PINS
# M5 on the south edge: the clock in the middle, the register bus west of it, timeline, reset and scan east.
set middle_track [expr {int(round(($die_width / 2 - $m5_offset) / $m5_pitch))}]
place_pin -pin_name core_clk -layer M5 -location [list [expr {$m5_offset + $middle_track * $m5_pitch}] 0] \
    -force_to_die_boundary
set west [lsort -dictionary [lmap port [get_ports {reg_*}] { get_name $port }]]
set east [lsort -dictionary [lmap port [get_ports {tl_* rst scan_en scan_in* scan_out*}] { get_name $port }]]
set track [expr {$middle_track - 8}]
foreach name $west {
    place_pin -pin_name $name -layer M5 -location [list [expr {$m5_offset + $track * $m5_pitch}] 0] -force_to_die_boundary
    incr track -4
}
set track [expr {$middle_track + 8}]
foreach name $east {
    place_pin -pin_name $name -layer M5 -location [list [expr {$m5_offset + $track * $m5_pitch}] 0] -force_to_die_boundary
    incr track 4
}

# SRAMS
# Each quad holds four SRAMs as two stacked pairs: bank A mirrored on the west with its pins facing east, bank B
# in R0 on the east with its pins facing west, so both face the quad's column. Neighbouring quads stand back
# to back. The band starts above the lane pins on a y that puts the SRAM pins on M4 tracks.
set sram_width 16.72
set sram_height 42.0

# The lowest read pin sits 48 nm above the SRAM's edge, under the end of its supply rail, and the router can
# reach it only from a free track below. Stacked SRAMs therefore stand ten M4 tracks apart, not abutted.
set stack_gap 0.48
set band_bottom [expr {2.16 * ceil(($lane_top + 1.0) / 2.16)}]
set quad_width [expr {($die_width - 2 * $margin) / 3}]
set gap 0.864

set srams [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    $inst getName
}]]
if {[llength $srams] != 12} {
    error "floorplan: expected 12 SRAMs, found [llength $srams]"
}
# The core grid's M5 straps (pdn.tcl) cross the SRAMs' M4 rails with vias. A via within a few tens of nm of the
# pin edge breaks M4 spacing to the signal wires that end on the pins, which the router does not check, so a
# pair moves by whole site steps until no strap stands within 0.6 um of its pin edge.
set m5_strap_offset 0.3
set m5_strap_pitch 5.4
set m5_strap_step 0.192

proc pin_edge_clear {pin_edge} {
    set first [expr {$::margin + $::m5_strap_offset}]
    foreach strap [list $first [expr {$first + $::m5_strap_step}]] {
        set nearest [expr {$strap + $::m5_strap_pitch * round(($pin_edge - $strap) / $::m5_strap_pitch)}]
        if {abs($nearest - $pin_edge) < 0.6} {
            return 0
        }
    }
    return 1
}

proc clear_of_straps {x orientation} {
    foreach shift {0 0.432 -0.432 0.864 -0.864 1.296 -1.296} {
        set moved [expr {$x + $shift}]
        set pin_edge [expr {$orientation eq "MY" ? $moved + $::sram_width : $moved}]
        if {$moved >= $::margin && $moved + $::sram_width <= $::die_width - $::margin && [pin_edge_clear $pin_edge]} {
            return $moved
        }
    }
    error "floorplan: no place near $x keeps the SRAM pins clear of the M5 straps"
}

for {set quad 0} {$quad < 3} {incr quad} {
    set left [expr {$margin + $quad * $quad_width + ($quad > 0 ? $gap / 2 : 0)}]
    set right [expr {$margin + ($quad + 1) * $quad_width - $sram_width - ($quad < 2 ? $gap / 2 : 0)}]
    set left [clear_of_straps [expr {0.432 * ceil($left / 0.432)}] MY]
    set right [clear_of_straps [expr {0.432 * floor($right / 0.432)}] R0]
    foreach {offset x orientation} [list 0 $left MY 2 $right R0] {
        for {set half 0} {$half < 2} {incr half} {
            set name [lindex $srams [expr {4 * $quad + $offset + $half}]]
            place_macro -macro_name $name -location [list $x [expr {$band_bottom + $half * ($sram_height + $stack_gap)}]] \
                -orientation $orientation -exact
        }
    }
}
foreach name $srams {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
puts "floorplan: SRAM band from $band_bottom to [expr {$band_bottom + 2 * $sram_height + $stack_gap}] um"

# ROWS AND TAPS
# Rows stop 1.08 um from each SRAM; a tap every 25 um keeps every cell well within reach.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x 1.08 -halo_width_y 1.08

source $flow_dir/tmux_part/pdn.tcl

# SCAN FLOPS
swap_scan_flops scan_en

write_db $build_dir/floorplan.odb
report_design_area
