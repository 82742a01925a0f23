set level $::env(FLOW_LEVEL)
set out $::env(SDC_OUT)
set ::SIGNOFF_MODE $::env(FLOW_MODE)
set clock_tree_built 1
source $::env(FLOW_DIR)/$level/setup.tcl

# CONSTRAINTS ON THE ROUTED LEVEL
# Read again once the wires are extracted, so that each port budget takes the register nearest the mean
# clock arrival at every corner of the session as its reference pin.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc
set_propagated_clock [all_clocks]

# SHIFT ENABLE AT THE REGISTERS
# The kit's clock gate has a conditional arc from CLK to GCLK for the falling edge alone (ENA | SE). With SE
# held at 1, OpenSTA takes the condition as true and disables the unconditional arc beside it, the only one for
# the rising edge, so no register behind a gate is clocked. The file therefore holds scan_en at 1 on the
# registers' scan enables and leaves the gates' test enables free, timed from the port.
set gates [get_cells -hierarchical * -filter "is_clock_gate"]
if {$::SIGNOFF_MODE eq "shift" && [llength $gates]} {
    set held {}
    foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            lappend held $pin
        }
    }
    unset_case_analysis [get_ports scan_en]
    set enables {}
    foreach pin $held {
        if {[sta::pin_sim_logic_value $pin] ne "1"} {
            lappend enables $pin
        }
    }
    if {![llength $enables]} {
        error "scan_en holds no register pin"
    }
    set_case_analysis 1 $enables
    foreach pin [get_pins -of_objects $gates -filter "direction == input"] {
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            error "[get_full_name $pin] is still held at 1"
        }
    }
}

write_sdc -digits 3 $out

# The driving cell is written with the name of the first corner's library, which a session at another corner
# does not hold. It is left to the timer to find the cell in its own libraries.
set file [open $out]
set text [read $file]
close $file
set text [regsub -all -line {^(set_driving_cell .*?)-library \S+ } $text {\1}]
set file [open $out w]
puts -nonewline $file $text
close $file

puts "resolved $level $::SIGNOFF_MODE: [regexp -all -line {^set_input_delay } $text] input delays,\
    [regexp -all -line {^set_output_delay } $text] output delays, [regexp -all -line {^set_case_analysis } $text] case values"
