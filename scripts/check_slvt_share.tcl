set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
if {[info exists ::env(CHECK_PART_LEF)]} {
    read_lef $::env(CHECK_PART_LEF)
}
read_def $::env(CHECK_DEF)

# Fillers and taps hold no logic and are not counted.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "SLVT: %d of %d cells, %.1f%% (limit %s%%)" $slvt $cells $share $::env(CHECK_LIMIT_PCT)]
if {$share > $::env(CHECK_LIMIT_PCT)} {
    puts "FAIL SLVT share over its limit"
    exit 1
}
puts "PASS"
