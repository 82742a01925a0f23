set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_flavours {R L SL}

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# LIBERTY
# The standard cells come first because the first file sets the units (ps, fF). The SRAM has one view,
# which serves every corner.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "SS"}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set select [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt $vt_flavours {
        read_liberty {*}$select $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
        read_liberty {*}$select $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
        read_liberty {*}$select $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty {*}$select $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
        read_liberty {*}$select $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    read_liberty {*}$select $lib_dir/fakeram_256x64.lib
}
