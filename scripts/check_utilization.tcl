set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {box} {
    expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu}
}

# Fillers only fill the gaps and are left out.
set used 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [area [$inst getBBox]]}]
}
set core [area [$block getCoreArea]]

set utilization [expr {100.0 * $used / $core}]
puts [format "utilization: %.0f of %.0f um2 of core, %.1f%% (limit %s%%)" $used $core $utilization $::env(CHECK_LIMIT_PCT)]
if {$utilization > $::env(CHECK_LIMIT_PCT)} {
    puts "FAIL utilization over its target"
    exit 1
}
puts "PASS"
