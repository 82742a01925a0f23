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
    [regexp -all -line {^set_output_delay } $text] output delays"
