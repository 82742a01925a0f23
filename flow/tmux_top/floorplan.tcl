source $::env(FLOW_DIR)/tmux_top/setup.tcl
source $flow_dir/scan.tcl

# OUTLINE
# 2:1, with a 16 um west strip, a 29 um east strip, 6 to 8 um strips at the link edges and channels under 12 um.
set die_width 645.408
set die_height 322.704
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
suppress_message PPL 70

# PARTITIONS
# North row in R0, south row mirrored about x, so that link pins face the die edges and the channel pins face
# the centre channel. Origins on multiples of 0.432 um in x keep every partition pin on the top's M5 tracks,
# with column channels of 11.664 um. In y the north row stands on a multiple of 2.16 um. The mirrored south
# row's M4 lane pins land on the top's tracks only where its origin plus the partition's height is 24 nm
# above a multiple of 48 nm, and 6.21 um is the lowest origin near the die edge that meets it on a row.
set columns {16.416 220.32 424.224}
set rows {166.32 6.21}
for {set index 0} {$index < 6} {incr index} {
    set column [lindex $columns [expr {$index % 3}]]
    set row [lindex $rows [expr {$index / 3}]]
    set orientation [expr {$index < 3 ? "R0" : "MX"}]
    place_macro -macro_name u_part$index -location [list $column $row] -orientation $orientation -exact
    [[ord::get_db_block] findInst u_part$index] setPlacementStatus FIRM
}

# LINK PINS
# Each top link pin stands straight above or below its partition pin, on M5 at the die edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc partition_pin_x {index pin} {
    set inst [$::block findInst u_part$index]
    set box [[$inst findITerm $pin] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}
for {set index 0} {$index < 6} {incr index} {
    set y [expr {$index < 3 ? $die_height : 0}]
    for {set link 0} {$link < 12} {incr link} {
        set global [expr {12 * $index + $link}]
        place_pin -pin_name "link_valid\[$global\]" -layer M5 \
            -location [list [partition_pin_x $index "link_valid\[$link\]"] $y] -force_to_die_boundary
        for {set bit 0} {$bit < 6} {incr bit} {
            place_pin -pin_name "link_bx\[[expr {6 * $global + $bit}]\]" -layer M5 \
                -location [list [partition_pin_x $index "link_bx\[[expr {6 * $link + $bit}]\]"] $y] -force_to_die_boundary
        }
        for {set bit 0} {$bit < 55} {incr bit} {
            place_pin -pin_name "link_stub\[[expr {55 * $global + $bit}]\]" -layer M5 \
                -location [list [partition_pin_x $index "link_stub\[[expr {55 * $link + $bit}]\]"] $y] -force_to_die_boundary
        }
    }
}

# OUTPUT PINS
# M4 on the east edge, six tracks apart from the north down: the north row's quads first, then the south
# row's, then the header fields, with out_valid last.
set m4_offset 0.012
set m4_pitch 0.048
set track [expr {int(($die_height - 8.0 - $m4_offset) / $m4_pitch)}]
set names {}
for {set bit 0} {$bit < 1024} {incr bit} {
    lappend names "out_data\[$bit\]"
}
lappend names out_valid
foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $die_width [expr {$m4_offset + $track * $m4_pitch}]] \
        -force_to_die_boundary
    incr track -6
}

# WEST EDGE PINS
# M4, four tracks apart around the middle: APB, marker, resets, scan.
set west [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite \
    [lsort -dictionary [lmap port [get_ports {apb_paddr* apb_pwdata* apb_prdata*}] { get_name $port }]] \
    apb_pready apb_pslverr mark_valid [lsort -dictionary [lmap port [get_ports mark_bx*] { get_name $port }]] \
    core_rst_n scan_en scan_mode [lsort -dictionary [lmap port [get_ports {scan_in* scan_out*}] { get_name $port }]]]
set track [expr {int(($die_height / 2 + 2 * [llength $west] * $m4_pitch - $m4_offset) / $m4_pitch)}]
foreach name $west {
    place_pin -pin_name $name -layer M4 -location [list 0 [expr {$m4_offset + $track * $m4_pitch}]] -force_to_die_boundary
    incr track -4
}

# CLOCK PIN
# The PLL sits at the south-west corner.
set m5_offset 0.012
place_pin -pin_name core_clk -layer M5 -location [list [expr {$m5_offset + 100 * 0.048}] 0] -force_to_die_boundary

# ROWS AND TAPS
# Rows stop 1.08 um from each partition; channels too narrow for a tap hold no rows.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 14

source $flow_dir/tmux_top/pdn.tcl

# SCAN FLOPS
swap_scan_flops scan_en

write_db $build_dir/floorplan.odb
report_design_area
