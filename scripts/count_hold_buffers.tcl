set step $::env(HOLD_STEP)
set level $::env(FLOW_LEVEL)
set out $::env(HOLD_OUT)
file mkdir $out

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
set failures 0

proc read_table {file_name} {
    if {![file exists $file_name]} {
        error "hold_buffers: $file_name is missing, so its step did not run"
    }
    set file [open $file_name]
    set rows {}
    foreach line [split [read $file] \n] {
        if {$line ne ""} {
            lappend rows [split $line \t]
        }
    }
    close $file
    return $rows
}

proc write_table {file_name rows} {
    set file [open $file_name w]
    foreach row $rows {
        puts $file [join $row \t]
    }
    close $file
}

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_hold {inst} {
    string match hold* [$inst getName]
}

proc area_of {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# What a load pin is to the chain that reaches it
proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {[string match fakeram* $name] ? "sram" : "partition"}]
    }
    if {[regexp {^(SDF|DFF)} $name]} {
        set kinds {SI scan D data SE scan_enable CLK clock}
        return [expr {[dict exists $kinds $pin] ? [dict get $kinds $pin] : "flop_$pin"}]
    }
    if {[regexp {^ICG} $name]} {
        return [expr {$pin eq "ENA" ? "gate_enable" : ($pin eq "SE" ? "scan_enable" : "clock")}]
    }
    if {[is_repeater $inst]} {
        return through
    }
    return logic
}

proc clock_net_of {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return ""
    }
    [$clock getNet] getName
}

# Walks back from a net through buffers and inverters to what drives it: a flop, a port, a macro or logic.
proc source_of {net} {
    set seen {}
    while {$net ne "NULL" && [$net getName] ni $seen} {
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none ""]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            return [list flop [$inst getName]]
        }
        if {[[$inst getMaster] isBlock]} {
            return [list macro [$inst getName]]
        }
        if {![is_repeater $inst]} {
            return [list logic [$inst getName]]
        }
        set net [[lindex [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }] 0] getNet]
    }
    return [list none ""]
}

proc iterm_key {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Timing endpoints that a pin of logic reaches, as load kinds and keys
proc logic_ends {iterm} {
    set ends {}
    foreach pin [get_fanout -from [sta::find_pin [iterm_key $iterm]] -endpoints_only] {
        set found [sta::sta_to_db_pin $pin]
        if {$found eq "NULL" || $found eq ""} {
            lappend ends [list port_out port:[[sta::sta_to_db_port $pin] getName] ""]
        } else {
            lappend ends [list [load_kind $found] [iterm_key $found] [$found getInst]]
        }
    }
    return $ends
}

# Class of an end, given where the chain starts
proc end_class {kind inst source} {
    lassign $source source_kind source_name
    switch -- $kind {
        scan {
            if {$source_kind eq "port"} {
                return port
            }
            if {$source_kind ne "flop"} {
                return "other scan stitch from $source_kind"
            }
            set launch [[ord::get_db_block] findInst $source_name]
            return [expr {[clock_net_of $launch] eq [clock_net_of $inst] ? "scan_leaf" : "scan_cross"}]
        }
        data - gate_enable { return functional }
        sram { return sram }
        partition { return partition }
        port_out { return port }
        default { return "other $kind" }
    }
}

# STAGE LISTS
# Every hold buffer of a stage's database, and every other cell of a hold buffer's kind, with its nets.
if {$step eq "names"} {
    read_db $::env(FLOW_FROM)
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![is_hold $inst] && ![string match HB* [$master getName]]} continue
        lappend rows [list [$inst getName] [$master getName] [format %.4f [area_of $master]]]
    }
    write_table $out/names.$::env(HOLD_TAG).txt $rows
    puts "hold_buffers names $::env(HOLD_TAG): [llength $rows] cells"
    exit 0
}

set clock_tree_built 1
set ::SIGNOFF_MODE [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set ::env(FLOW_CORNERS) FF
if {$step in {chains timing}} {
    source $::env(FLOW_DIR)/$level/setup.tcl
    set block [ord::get_db_block]
}

# CHAINS
# A chain starts at a hold buffer whose driver is not one. It takes in the hold buffers that follow it, and
# its ends are found through any buffers and inverters after them, and through logic to the timing endpoints
# that the logic reaches. Unbuffered scan inputs are kept as the control group.
if {$step eq "chains"} {
    set heads {}
    foreach inst [$block getInsts] {
        if {![is_hold $inst]} continue
        set input [lindex [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }] 0]
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
            lappend heads $inst
        }
    }

    set chain_rows {}
    set end_rows {}
    set buffered {}
    foreach head $heads {
        set source [source_of [[lindex [lmap iterm [$head getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }] 0] getNet]]
        set members {}
        set ends {}
        set through 0
        set nets [list [list [[$head getFirstOutput] getNet] 1]]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets item]
            lassign $item net inside
            if {[$net getName] in $seen} continue
            lappend seen [$net getName]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend ends [list port_out port:[$bterm getName] ""]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set kind [load_kind $iterm]
                if {$kind eq "through"} {
                    set member [expr {$inside && [is_hold $inst]}]
                    if {$member} {
                        lappend members $inst
                    } else {
                        set through 1
                    }
                    lappend nets [list [[$inst getFirstOutput] getNet] $member]
                } elseif {$kind eq "logic"} {
                    set through 1
                    lappend ends {*}[logic_ends $iterm]
                } else {
                    lappend ends [list $kind [iterm_key $iterm] $inst]
                }
            }
        }

        set classes {}
        set kinds {}
        foreach end $ends {
            lassign $end kind key inst
            set class [end_class $kind $inst $source]
            if {$class ni $classes} {
                lappend classes $class
            }
            if {$kind ni $kinds} {
                lappend kinds $kind
            }
            lappend buffered $key
        }
        if {[lindex $source 0] eq "port"} {
            set class port
        } elseif {[llength $classes] == 1} {
            set class [lindex $classes 0]
        } elseif {[llength $classes] == 0} {
            set class "other no ends"
        } else {
            set class "mixed [join [lsort $classes] +]"
        }
        set detail "from [lindex $source 0] to [join [lsort $kinds] +][expr {$through ? " through cells" : ""}]"
        foreach end $ends {
            lassign $end kind key inst
            lappend end_rows [list $key [$head getName] $class $kind [lindex $source 1] \
                [expr {$inst eq "" ? "" : [$inst getName]}]]
        }
        foreach member [concat [list $head] $members] {
            lappend chain_rows [list [$member getName] [$head getName] [expr {[llength $members] + 1}] $class $detail \
                [lindex $source 1] [llength $ends]]
        }
    }

    # Control group: scan inputs without a hold buffer
    set buffered [lsort -unique $buffered]
    foreach inst [$block getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
        set scan_in [$inst findITerm SI]
        if {[lsearch -sorted $buffered [iterm_key $scan_in]] >= 0 || [$scan_in getNet] eq "NULL"} continue
        set source [source_of [$scan_in getNet]]
        set class [end_class scan $inst $source]
        lappend end_rows [list [iterm_key $scan_in] "" "control $class" scan [lindex $source 1] [$inst getName]]
    }
    write_table $out/chains.txt $chain_rows
    write_table $out/ends.txt $end_rows
    puts "hold_buffers chains: [llength $heads] chains of [llength $chain_rows] buffers, [llength $end_rows] endpoints"
    exit 0
}

# TIMING
# Hold slack at FF at every end and every control input, on the database's own parasitics: the global routes
# kept in the global-route database, or the extracted SPEF of the final one. Scan rows also get the early
# clock arrival at the launching and capturing flops.
if {$step eq "timing"} {
    set tag $::env(HOLD_TAG)
    if {[info exists ::env(FLOW_SPEF)]} {
        read_spef $::env(FLOW_SPEF)
        set parasitics "extracted $::env(FLOW_SPEF)"
    } else {
        set unrouted {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [llength [$net getGuides]]} continue
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend unrouted [$net getName]
            }
        }
        estimate_parasitics -global_routing
        set parasitics "global routes kept in the database, [llength $unrouted] connected nets without a route"
        if {[llength $unrouted]} {
            puts "hold_buffers $tag: nets without a global route: [lrange $unrouted 0 9]"
        }
    }

    proc clock_arrival {name} {
        if {$name eq ""} {
            return ""
        }
        set pin [sta::find_pin $name/CLK]
        if {$pin eq "NULL"} {
            return ""
        }
        format %.2f [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    }

    set rows {}
    set untimed 0
    foreach row [read_table $out/ends.txt] {
        lassign $row key head class kind source capture
        if {[string match port:* $key]} {
            set pin [get_ports -quiet [string range $key 5 end]]
        } else {
            set pin [sta::find_pin $key]
        }
        set slack ""
        if {$pin ne "" && $pin ne "NULL"} {
            set slack [get_property $pin slack_min]
        }
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            set slack ""
            incr untimed
        } else {
            set slack [format %.2f $slack]
        }
        set launch_arrival ""
        set capture_arrival ""
        if {$kind eq "scan"} {
            set launch_arrival [clock_arrival [expr {[$block findInst $source] ne "NULL" ? $source : ""}]]
            set capture_arrival [clock_arrival $capture]
        }
        lappend rows [list $key $slack $launch_arrival $capture_arrival]
    }
    write_table $out/slack.$tag.$::SIGNOFF_MODE.txt $rows
    puts [format "hold_buffers timing %s %s FF: setup WNS %.2f ps, hold WNS %.2f ps on %s, %d of %d ends untimed" $tag \
        $::SIGNOFF_MODE [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        $parasitics $untimed [llength $rows]]

    # Cells and connections, for the check that both databases hold one netlist
    if {$::SIGNOFF_MODE eq "func"} {
        set rows {}
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
            set row [list [$inst getName] $master]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                lappend row "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]"
            }
            lappend rows $row
        }
        write_table $out/netlist.$tag.txt [lsort -index 0 $rows]
    }
    exit 0
}

# SUMMARY
if {$step ne "summary"} {
    error "hold_buffers: unknown step $step"
}

# Margins that each stage's script repairs hold to: a repair_timing with -hold, or with neither -setup nor
# -hold, which repairs both.
set stages {place cts groute}
set stage_names {place placement cts tree groute "global route"}
set margins {}
foreach stage $stages {
    set file [open $::env(FLOW_DIR)/$level/$stage.tcl]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\s*repair_timing\M(.*)$} $line -> options]} continue
        if {[regexp {\-hold\M} $options] || ![regexp {\-setup\M} $options]} {
            lappend found [expr {[regexp {\-hold_margin\s+(\S+)} $options -> value] ? $value : 0}]
        }
    }
    dict set margins $stage [expr {[llength $found] ? [join $found /] : "none"}]
}

# Stage of each hold buffer of the final database, by the first database that holds it
array set present {}
foreach stage [concat $stages final] {
    foreach row [read_table $out/names.$stage.txt] {
        lassign $row name master cell_area
        set present($stage,$name) [list $master $cell_area]
    }
}
set buffers {}
set other_cells {}
foreach row [read_table $out/names.final.txt] {
    lassign $row name master cell_area
    if {![string match hold* $name]} {
        lappend other_cells $row
        continue
    }
    set bits [lmap stage $stages { info exists present($stage,$name) }]
    switch -- [join $bits ""] {
        011 { set stage cts }
        001 { set stage groute }
        default { set stage "other [join [lmap stage $stages bit $bits { expr {$bit ? $stage : "-"} }] ,]" }
    }
    dict set buffers $name [list $master $cell_area $stage]
}
if {[dict size $buffers] == 0} {
    fail "no hold buffers in the final database of $level"
    exit 1
}
foreach stage $stages {
    if {[dict get $margins $stage] ne "none"} continue
    set early [llength [lsearch -all -glob [array names present] $stage,hold*]]
    if {$early} {
        fail "$early hold buffers are in the $stage database, whose script repairs no hold"
    }
}

# Chains and ends
set chains [read_table $out/chains.txt]
set chain_of {}
foreach row $chains {
    lassign $row name head length class detail source ends
    dict set chain_of $name $row
}
foreach name [dict keys $buffers] {
    if {![dict exists $chain_of $name]} {
        fail "hold buffer $name is on no chain"
    }
}
if {[llength $chains] != [dict size $buffers]} {
    fail "[llength $chains] buffers on chains against [dict size $buffers] in the final database"
}
# An end that two chains reach, one behind the other, is timed once.
set all_ends [read_table $out/ends.txt]
set ends {}
set keys {}
foreach row $all_ends {
    if {[dict exists $keys [lindex $row 0]]} continue
    dict set keys [lindex $row 0] 1
    lappend ends $row
}
if {![llength $ends]} {
    fail "no ends found"
}

# Slack of each end in each mode, the estimate against extraction
set modes {}
foreach mode {func shift} {
    if {[file exists $out/slack.groute.$mode.txt] || [file exists $out/slack.final.$mode.txt]} {
        lappend modes $mode
    }
}
if {"func" ni $modes} {
    fail "no timing in func"
}
array set slack {}
foreach mode $modes {
    foreach tag {groute final} {
        foreach row [read_table $out/slack.$tag.$mode.txt] {
            lassign $row key value launch capture
            set slack($tag,$mode,$key) $value
            if {$tag eq "final" && $mode eq "func"} {
                set arrival($key) [list $launch $capture]
            }
        }
    }
}

# One netlist in both databases
set netlists {}
foreach tag {groute final} {
    set rows {}
    foreach row [read_table $out/netlist.$tag.txt] {
        dict set rows [lindex $row 0] [lrange $row 1 end]
    }
    lappend netlists $rows
}
lassign $netlists estimated extracted
set differ {}
dict for {name row} $estimated {
    if {![dict exists $extracted $name] || [dict get $extracted $name] ne $row} {
        lappend differ $name
    }
}
dict for {name row} $extracted {
    if {![dict exists $estimated $name]} {
        lappend differ $name
    }
}
if {[llength $differ]} {
    fail "groute and final differ in [llength $differ] cells (first [lrange $differ 0 4]), so the gaps would also hold\
        netlist changes"
} else {
    puts "hold_buffers $level netlist: groute and final hold the same [dict size $estimated] cells and connections apart\
        from fill and taps"
}

# COUNTS
proc add {name key value} {
    upvar #0 $name table
    set table($key) [expr {([info exists table($key)] ? $table($key) : 0) + $value}]
}
array set count {}
array set area {}
set numbers {}
dict for {name row} $buffers {
    lassign $row master cell_area stage
    set class [lindex [dict get $chain_of $name] 3]
    foreach key [list all,all all,$stage $class,all $class,$stage] {
        add count $key 1
        add area $key $cell_area
    }
    if {[regexp {([0-9]+)$} $name -> number]} {
        dict lappend numbers $stage $number
    }
}
set classes [lsort -unique [lmap row $chains { lindex $row 3 }]]
set order {scan_leaf scan_cross functional sram partition port}
set classes [concat [lmap class $order { expr {$class in $classes ? $class : [continue]} }] \
    [lmap class $classes { expr {$class ni $order ? $class : [continue]} }]]
set buffer_stages [lsort -unique [lmap row [dict values $buffers] { lindex $row 2 }]]

proc stage_text {key} {
    upvar #0 count count area area
    set parts {}
    foreach stage $::buffer_stages {
        if {![info exists count($key,$stage)]} continue
        set name [expr {[dict exists $::stage_names $stage] ? [dict get $::stage_names $stage] : $stage}]
        lappend parts [format "%s %d (%.1f um2)" $name $count($key,$stage) $area($key,$stage)]
    }
    join $parts ", "
}

set heads [lsort -unique [lmap row $chains { lindex $row 1 }]]
set lines {}
lappend lines [format "hold_buffers %s: %d buffers, %.1f um2, %d chains; %s" $level $count(all,all) $area(all,all) \
    [llength $heads] [stage_text all]]
foreach stage $buffer_stages {
    if {![dict exists $margins $stage]} {
        lappend lines "hold_buffers $level stage $stage: $count(all,$stage) buffers that no stage's database explains"
        continue
    }
    set span [lsort -integer [dict get $numbers $stage]]
    lappend lines [format "hold_buffers %s stage %s: margin %s ps, names hold%d to hold%d" $level \
        [dict get $stage_names $stage] [dict get $margins $stage] [lindex $span 0] [lindex $span end]]
}
foreach class $classes {
    set chain_count [llength [lsort -unique [lmap row $chains { expr {[lindex $row 3] eq $class ? [lindex $row 1] : [continue]} }]]]
    set details {}
    foreach row $chains {
        if {[lindex $row 3] eq $class && [lindex $row 0] eq [lindex $row 1]} {
            dict incr details [lindex $row 4]
        }
    }
    set detail_text [join [lmap {text number} [lsort -stride 2 -index 1 -integer -decreasing $details] {
        format "%d %s" $number $text
    }] ", "]
    lappend lines [format "hold_buffers %s class %s: %d buffers, %.1f um2, %d chains; %s; chains %s" $level $class \
        $count($class,all) $area($class,all) $chain_count [stage_text $class] $detail_text]
}
set other_area 0.0
array set other_masters {}
foreach row $other_cells {
    set other_area [expr {$other_area + [lindex $row 2]}]
    regexp {^([a-z_]+)} [lindex $row 0] -> prefix
    add other_masters $prefix 1
}
lappend lines [format "hold_buffers %s aside: %d other cells of the hold buffers' kinds (HB*), %.1f um2, not counted (%s)" \
    $level [llength $other_cells] $other_area \
    [join [lmap prefix [lsort [array names other_masters]] { format "%s* %d" $prefix $other_masters($prefix) }] ", "]]

# GAPS
# Estimate minus extraction, so a positive gap is slack that the router's estimate promised and extraction
# took back. The ends estimated within 10 ps of the global-route margin are the ones that set that margin.
set near [expr {[lindex [split [dict get $margins groute] /] end] + 10}]
proc percentile {values fraction} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
}
set end_classes [lsort -unique [lmap row $ends { lindex $row 2 }]]
set end_classes [concat [lmap class $classes { expr {$class in $end_classes ? $class : [continue]} }] \
    [lmap class $end_classes { expr {$class ni $classes ? $class : [continue]} }]]
foreach mode $modes {
    set timed 0
    set missed 0
    foreach class $end_classes {
        set gaps {}
        set near_gaps {}
        set extracted_slacks {}
        set untimed 0
        set held 0
        set total 0
        foreach row $ends {
            lassign $row key head end_class kind
            if {$end_class ne $class} continue
            incr total
            set estimate [expr {[info exists slack(groute,$mode,$key)] ? $slack(groute,$mode,$key) : ""}]
            set extraction [expr {[info exists slack(final,$mode,$key)] ? $slack(final,$mode,$key) : ""}]
            # A scan enable pin is held constant in both sign-off modes, so it has no hold check to compare.
            if {($estimate eq "" || $extraction eq "") && $kind eq "scan_enable"} {
                incr held
                continue
            }
            if {$estimate eq "" || $extraction eq ""} {
                incr untimed
                continue
            }
            lappend gaps [expr {$estimate - $extraction}]
            lappend extracted_slacks $extraction
            if {$estimate < $near} {
                lappend near_gaps [expr {$estimate - $extraction}]
            }
        }
        incr timed [llength $gaps]
        incr missed $untimed
        if {![llength $gaps]} {
            lappend lines "hold_buffers $level gap $mode FF $class: $total ends, none timed in both"
            continue
        }
        set sum 0.0
        foreach gap $gaps {
            set sum [expr {$sum + $gap}]
        }
        lappend lines [format "hold_buffers %s gap %s FF %s: %d ends%s, extracted hold WNS %.1f ps, gap mean %.1f worst %.1f\
            95th percentile %.1f ps; %d ends estimated under %g ps%s" $level $mode $class [llength $gaps] \
            [expr {$untimed ? " ($untimed untimed)" : ""}][expr {$held ? " ($held scan enable pins held constant)" : ""}] \
            [tcl::mathfunc::min {*}$extracted_slacks] \
            [expr {$sum / [llength $gaps]}] [tcl::mathfunc::max {*}$gaps] [percentile $gaps 0.95] [llength $near_gaps] $near \
            [expr {[llength $near_gaps] ? [format ", worst gap %.1f ps" [tcl::mathfunc::max {*}$near_gaps]] : ""}]]
    }
    # An end that is held constant in the mode goes untimed, but only a few may.
    if {!$timed || $missed > 0.01 * ($timed + $missed)} {
        fail "$missed ends untimed and $timed timed in both databases in $mode"
    }
}

# PER-BUFFER ROWS
set csv [open $out/hold_buffers.csv w]
set header {buffer master area_um2 stage margin_ps chain chain_buffers class detail source ends}
foreach mode $modes {
    lappend header worst_end_$mode estimate_ps_$mode extraction_ps_$mode gap_ps_$mode
}
puts $csv [join $header ,]
set ends_of {}
foreach row $all_ends {
    if {[lindex $row 1] ne ""} {
        dict lappend ends_of [lindex $row 1] [lindex $row 0]
    }
}
dict for {name row} $buffers {
    lassign $row master cell_area stage
    lassign [dict get $chain_of $name] - head length class detail source end_count
    set margin [expr {[dict exists $margins $stage] ? [dict get $margins $stage] : ""}]
    set fields [list $name $master $cell_area $stage $margin $head $length $class $detail $source $end_count]
    foreach mode $modes {
        set worst {}
        foreach key [expr {[dict exists $ends_of $head] ? [dict get $ends_of $head] : {}}] {
            if {![info exists slack(final,$mode,$key)] || $slack(final,$mode,$key) eq ""} continue
            if {$worst eq "" || $slack(final,$mode,$key) < $slack(final,$mode,$worst)} {
                set worst $key
            }
        }
        if {$worst eq "" || $slack(groute,$mode,$worst) eq ""} {
            lappend fields $worst "" "" ""
        } else {
            lappend fields $worst $slack(groute,$mode,$worst) $slack(final,$mode,$worst) \
                [format %.2f [expr {$slack(groute,$mode,$worst) - $slack(final,$mode,$worst)}]]
        }
    }
    puts $csv [join [lmap field $fields { expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field} }] ,]
}
close $csv

set csv [open $out/hold_ends.csv w]
set header {end chain class kind source capture launch_clock_ps capture_clock_ps}
foreach mode $modes {
    lappend header estimate_ps_$mode extraction_ps_$mode
}
puts $csv [join $header ,]
foreach row $ends {
    lassign $row key head class kind source capture
    set fields [list $key $head $class $kind $source $capture]
    lappend fields {*}[expr {[info exists arrival($key)] ? $arrival($key) : {"" ""}}]
    foreach mode $modes {
        foreach tag {groute final} {
            lappend fields [expr {[info exists slack($tag,$mode,$key)] ? $slack($tag,$mode,$key) : ""}]
        }
    }
    puts $csv [join [lmap field $fields { expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field} }] ,]
}
close $csv

set file [open $out/summary.txt w]
foreach line $lines {
    puts $line
    puts $file $line
}
close $file
puts "hold_buffers $level: rows in $out/hold_buffers.csv and $out/hold_ends.csv"
if {$failures} {
    exit 1
}
