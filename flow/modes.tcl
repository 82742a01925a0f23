set ::SIGNOFF_MODE $::env(FLOW_MODE)
if {[info exists ::env(FLOW_TREE_BUILT)]} {
    set clock_tree_built 1
}
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/setup.tcl

estimate_parasitics -placement
set stage $::env(FLOW_STAGE)
set out $build_dir/reports/$stage.$::SIGNOFF_MODE.$corners.rpt
with_output_to_variable text {
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay max -group_path_count 5 -format end -digits 1
    report_checks -path_delay min -group_path_count 5 -format end -digits 1
    report_checks -path_delay max -digits 1
}
set file [open $out w]
puts $file $text
close $file
puts [format "%s %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $::SIGNOFF_MODE $corners \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
