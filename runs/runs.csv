run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
part-place-1,tmux_part,place,12.7,0,16.0,,,16878,part_first_placement.rst
top-place-1,tmux_top,place,-237.3,-4827,33.3,,,176393,top_scan_paths.rst
top-place-2,tmux_top,place,-75.5,-75.5,35.6,,,176895,top_scan_chain_order.rst
top-place-3,tmux_top,place,-17.4,-17.4,33.4,,,176883,placement_margin.rst
part-place-2,tmux_part,place,46.9,0,0.8,,,17365,placement_margin.rst
top-place-4,tmux_top,place,8.5,0,13.9,,,176883,placement_margin.rst
part-cts-1,tmux_part,cts,0.7,0,,,,17728,part_first_placement.rst
part-grt-1,tmux_part,global route (trial),,,,12,,17728,part_first_placement.rst
