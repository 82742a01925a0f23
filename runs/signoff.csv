name,figure,value
tmux_part,bench_drain_cycles,564
tmux_part,cell_area_um2,9114.06
tmux_part,core_area_um2,28129.2
tmux_part,die_area_um2,28495.7
tmux_part,excepted_endpoints,0
tmux_part,exceptions,2
tmux_part,hold_slack_ns,0.006021
tmux_part,period_ns,0.7794
tmux_part,power_mw,60.9316
tmux_part,setup_slack_ns,0.033903
tmux_part,synth_cells,48421
tmux_part,timed_endpoints,63748
tmux_part,wire_length_um,508205
tmux_part_eco,bench_drain_cycles,564
tmux_part_eco,cell_area_um2,9114.06
tmux_part_eco,core_area_um2,28129.2
tmux_part_eco,die_area_um2,28495.7
tmux_part_eco,excepted_endpoints,0
tmux_part_eco,exceptions,2
tmux_part_eco,hold_slack_ns,0.006011
tmux_part_eco,period_ns,0.7794
tmux_part_eco,power_mw,60.9328
tmux_part_eco,setup_slack_ns,0.033126
tmux_part_eco,synth_cells,48259
tmux_part_eco,timed_endpoints,63748
tmux_part_eco,wire_length_um,508979
tmux_top,bench_drain_cycles,564
tmux_top,cell_area_um2,1830.08
tmux_top,core_area_um2,207197
tmux_top,die_area_um2,208276
tmux_top,excepted_endpoints,450
tmux_top,exceptions,14
tmux_top,hold_slack_ns,0.003289
tmux_top,max_delays_ns,10.7794
tmux_top,multicycles,23
tmux_top,period_ns,0.7794
tmux_top,power_mw,373.075
tmux_top,setup_slack_ns,0.088123
tmux_top,synth_cells,5772
tmux_top,timed_endpoints,24069
tmux_top,wire_length_um,247305
tmux_top_eco,bench_drain_cycles,564
tmux_top_eco,cell_area_um2,1830.08
tmux_top_eco,core_area_um2,207197
tmux_top_eco,die_area_um2,208276
tmux_top_eco,excepted_endpoints,450
tmux_top_eco,exceptions,14
tmux_top_eco,hold_slack_ns,0.003289
tmux_top_eco,max_delays_ns,10.7794
tmux_top_eco,multicycles,23
tmux_top_eco,period_ns,0.7794
tmux_top_eco,power_mw,373.082
tmux_top_eco,setup_slack_ns,0.088133
tmux_top_eco,synth_cells,5772
tmux_top_eco,timed_endpoints,24069
tmux_top_eco,wire_length_um,247305
