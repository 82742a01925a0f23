set out [lindex $argv 0]
set threads [lindex $argv 1]
set sources [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# LIBRARIES
# The first file sets the units (ps, fF); the partition's slow view comes last.
foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $::env(FLOW_PART_VIEW)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Flops map to DFFHQN, whose scan twin SDFH is swapped in after the floorplan. DFFHQx4 has no scan twin.
set_dont_use {*/DFFHQx4* */DFFLQ* */SDF* */ICG* */DFFASRHQN* */DHL* */DLL* */*x1p*_ASAP7* */*xp33_ASAP7*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}
set_port_buffer BUFx2_ASAP7_75t_R
set_layout_estimate -port_buffer BUFx2_ASAP7_75t_R

# DESIGN
# The partitions are hardened blocks; registers keep their source names.
set_register_policy keep
set_keep_registers
set_keep_hierarchy -ports tmux_test_gate
set_reset_inputs {core_rst_n apb_rst_n}
read_rtl -top tmux_top -blackbox tmux_part -ignore_assertions $sources
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC_DIR)/tmux_top.sdc

# BUILD
synthesize -effort medium -stages $out/stages
report_results
report_estimate -path_count 3
stat -flat
write_verilog $out/tmux_top.v
