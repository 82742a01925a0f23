set side $::env(BOUNDARY_SIDE)
set corner $::env(BOUNDARY_CORNER)
set out $::env(BOUNDARY_OUT)

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*] 0]
    }
}

# DESIGN
# The view stands alone in a wrapper whose ports carry the block's names, so that the block's own constraints
# read unchanged. The flat side links both levels' netlists and reads each partition's parasitics at its instance.
if {$side eq "view"} {
    read_lef $::env(BOUNDARY_LEF)
    read_liberty $::env(BOUNDARY_LIB)
    set widths {}
    set directions {}
    foreach pin [get_lib_pins */tmux_top/*] {
        set name [get_name $pin]
        set index -1
        regexp {^(.*)\[(\d+)\]$} $name -> name index
        dict set directions $name [get_property $pin direction]
        if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
            dict set widths $name $index
        }
    }
    set wrapper $out.wrapper.v
    set file [open $wrapper w]
    puts $file "module tmux_top_view ([join [dict keys $widths] {, }]);"
    dict for {name last} $widths {
        set range [expr {$last >= 0 ? "\[$last:0\] " : ""}]
        puts $file "  [dict get $directions $name] $range$name;"
    }
    set connections [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }]
    puts $file "  tmux_top u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design tmux_top_view
} else {
    read_lef $platform/lef/fakeram_256x64.lef
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_verilog $::env(BOUNDARY_PART_NETLIST)
    read_verilog $::env(BOUNDARY_TOP_NETLIST)
    link_design -hier tmux_top
    read_spef $::env(BOUNDARY_TOP_SPEF)
    foreach partition [lmap cell [get_cells * -filter "is_hierarchical"] { get_full_name $cell }] {
        read_spef -path $partition $::env(BOUNDARY_PART_SPEF)
    }
}

# CONSTRAINTS
# Clocks, drivers, loads and case analysis are the block's own in func. The compared ports are then timed from
# the core_clk pin with no budget, uncertainty or derate, as the views are written, so that each figure is the
# block's own: setup and hold time at an input, clock to output at an output.
set ::SIGNOFF_MODE func
read_sdc constraints/tmux_top.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# The SRAM keeps the 5% that the partition's views carry for its typical-only model.
if {$side eq "flat"} {
    set_timing_derate -early 0.95 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late 1.05 -cell_delay [get_lib_cells */fakeram_256x64]
}
set_clock_uncertainty 0 [get_clocks core_clk]
set inputs [get_ports {link_valid* link_stub* link_bx*}]
set outputs [get_ports {out_valid out_data*}]
set_input_delay -clock core_clk 0 $inputs
set_output_delay -clock core_clk 0 $outputs
set period [get_property [get_clocks core_clk] period]

# FIGURES
set file [open $out w]
foreach port $inputs {
    set name [get_full_name $port]
    puts $file [format "%s setup %.2f" $name [expr {$period - [get_property $port slack_max]}]]
    puts $file [format "%s hold %.2f" $name [expr {-[get_property $port slack_min]}]]
}
foreach port $outputs {
    set name [get_full_name $port]
    puts $file [format "%s clock_to_output_max %.2f" $name [expr {$period - [get_property $port slack_max]}]]
    puts $file [format "%s clock_to_output_min %.2f" $name [get_property $port slack_min]]
}
close $file
puts "boundary $side $corner: [llength $inputs] inputs, [llength $outputs] outputs"
