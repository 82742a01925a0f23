read_db $::env(LEVEL_DB)
set platform $::env(FLOW_HOME)/platforms/asap7

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(LEVEL_OUT).spef

# Cells without logic stay out of the netlist.
set empty {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[string match FILLER* [$cell getName]] || [string match TAPCELL* [$cell getName]]} {
            lappend empty [$cell getName]
        }
    }
}
write_verilog -remove_cells $empty $::env(LEVEL_OUT).v
