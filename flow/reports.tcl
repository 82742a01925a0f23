# Timing, area and threshold mix of a stage, and a density map of 10 um bins, written under the build folder.
proc report_stage {stage} {
    set out $::build_dir/reports
    file mkdir $out
    set block [ord::get_db_block]

    with_output_to_variable timing {
        report_worst_slack -max -digits 1
        report_tns -digits 1
        report_worst_slack -min -digits 1
        report_checks -path_delay max -group_path_count 5 -format end -digits 1
        report_checks -path_delay max -digits 1 -fields {slew cap fanout}
    }
    set file [open $out/$stage.timing.rpt w]
    puts $file $timing
    close $file

    set cells 0
    set flops 0
    set slvt 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
        incr cells
        if {[string match *_SL $name]} { incr slvt }
        if {[string match SDF* $name] || [string match DFF* $name]} { incr flops }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set wns [sta::worst_slack_cmd max]
    set summary [format "%s: cells %d flops %d area %.0f um2 SLVT %.1f%% WNS %.1f ps TNS %.0f ps" $stage $cells $flops \
        $area [expr {100.0 * $slvt / $cells}] [expr {[sta::time_sta_ui $wns]}] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $summary
    set file [open $out/$stage.summary.rpt w]
    puts $file $summary
    close $file
    report_design_area
    report_density_map $out/$stage.density.rpt
}

# Cell area over free row area in square bins; macros and their halos hold no rows and count as full.
proc report_density_map {file_name {bin 10.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set columns [expr {int(ceil(double([$die xMax]) / $dbu / $bin))}]
    set rows [expr {int(ceil(double([$die yMax]) / $dbu / $bin))}]
    set size [expr {int($bin * $dbu)}]
    array set used {}
    array set free {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        add_area free $box $size
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        add_area used [$inst getBBox] $size
    }
    set file [open $file_name w]
    set worst 0.0
    puts $file "density of $bin um bins, north at the top (percent; -- has no rows)"
    for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
        set line [format "%6.1f |" [expr {$y * $bin}]]
        set band_used 0.0
        set band_free 0.0
        for {set x 0} {$x < $columns} {incr x} {
            set u [expr {[info exists used($x,$y)] ? $used($x,$y) : 0.0}]
            set f [expr {[info exists free($x,$y)] ? $free($x,$y) : 0.0}]
            set band_used [expr {$band_used + $u}]
            set band_free [expr {$band_free + $f}]
            if {$f < 0.2 * $size * $size} {
                append line "  --"
            } else {
                set percent [expr {100.0 * $u / $f}]
                set worst [expr {max($worst, $percent)}]
                append line [format " %3.0f" $percent]
            }
        }
        append line [format " | band %3.0f" [expr {$band_free > 0 ? 100.0 * $band_used / $band_free : 0}]]
        puts $file $line
    }
    puts $file [format "worst bin %.0f%%" $worst]
    close $file
}

# Adds the area of a box to the bins that it covers.
proc add_area {name box size} {
    upvar $name bins
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    for {set bx [expr {$x0 / $size}]} {$bx * $size < $x1} {incr bx} {
        for {set by [expr {$y0 / $size}]} {$by * $size < $y1} {incr by} {
            set w [expr {min($x1, ($bx + 1) * $size) - max($x0, $bx * $size)}]
            set h [expr {min($y1, ($by + 1) * $size) - max($y0, $by * $size)}]
            if {$w <= 0 || $h <= 0} continue
            set key $bx,$by
            set bins($key) [expr {([info exists bins($key)] ? $bins($key) : 0.0) + double($w) * $h}]
        }
    }
}
