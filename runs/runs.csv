run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
part-place-1,tmux_part,place,12.7,0,16.0,,,16878,part_first_placement.rst
top-place-1,tmux_top,place,-237.3,-4827,33.3,,,176393,top_scan_paths.rst
top-place-2,tmux_top,place,-75.5,-75.5,35.6,,,176895,top_scan_chain_order.rst
top-place-3,tmux_top,place,-17.4,-17.4,33.4,,,176883,placement_margin.rst
part-place-2,tmux_part,place,46.9,0,0.8,,,17365,placement_margin.rst
top-place-4,tmux_top,place,8.5,0,13.9,,,176883,placement_margin.rst
part-cts-1,tmux_part,cts,0.7,0,,,,17728,part_first_placement.rst
part-grt-1,tmux_part,global route (trial),,,,12,,17728,part_first_placement.rst
top-cts-1,tmux_top,clock tree,-311.9,-26132,8.2,,,176912,top_reset_bound.rst
top-cts-2,tmux_top,clock tree,51.1,0,8.2,,,176900,top_clock_trunk.rst
top-grt-1,tmux_top,global route,44.4,0,,0,,177043,top_clock_trunk.rst
top-route-1,tmux_top,detailed route,36.0,0,,,0,177043,top_clock_trunk.rst
top-final-1,tmux_top,final (extracted),85.0,0,,,0,177043,top_clock_trunk.rst
top-flat-1,whole block,flat func SS,-255.5,-7635,16.7,,,,top_reset_bound.rst
top-flat-2,whole block,flat func SS,30.7,0,21.8,,,,top_reset_bound.rst
top-final-2,tmux_top,final (extracted),82.5,0,0.1,,0,177118,top_hold_margin.rst
top-final-3,tmux_top,final (extracted),82.6,0,6.4,,0,177272,top_hold_margin.rst
part-grt-2,tmux_part,global route,18.2,0,,0,,17762,part_global_route.rst
part-route-1,tmux_part,detailed route,33.5,0,,0,12,17762,part_stacked_sram_access.rst
part-route-2,tmux_part,detailed route,29.6,0,4.8,0,0,17781,part_stacked_sram_access.rst
part-signoff-1,tmux_part,sign-off,35.3,0,5.0,0,0,17781,part_first_signoff.rst
part-signoff-2,tmux_part,sign-off,29.0,0,5.8,0,0,18012,part_first_signoff.rst
top-ir-1,tmux_top,sign-off drop (M7 10.8 um),,,,,,,top_ir_drop.rst
top-ir-2,tmux_top,drop check rerun (M7 5.4 um),,,,,,,top_ir_drop.rst
part-capslack-1,tmux_part,reserve behind the truncate decision (SS),63.2,,,,,,eco_trial.rst
eco-trial-1,tmux_part,crossing-cap ECO (spares rewired and routed),-381.5,-673991,5.2,,0,,eco_trial.rst
part-signoff-3,tmux_part,sign-off,38.1,0,11.3,0,0,17887,part_sram_strap_clearance.rst
top-final-4,tmux_top,final (extracted),96.0,0,6.8,0,0,177029,top_signoff.rst
top-flat-3,whole block,flat func SS and FF,37.6,0,3.1,,,,top_signoff.rst
top-signoff-1,tmux_top,sign-off,40.5,0,6.0,0,16,213325,top_signoff.rst
top-signoff-2,tmux_top,sign-off,64.4,0,12.7,0,16,213325,top_signoff.rst
top-signoff-3,tmux_top,sign-off,100.5,0,5.4,0,0,213325,top_signoff.rst
part-groute-r2,tmux_part,groute (registered head counts),13.4,0,,0,,,alloc_restructure.rst
part-capslack-2,tmux_part,reserve at the decisions (groute SS),126.2,,,,,,alloc_restructure.rst
part-capslack-3,tmux_part,reserve at the decisions (routed SS),199.3,,,,,,alloc_restructure.rst
eco-trial-2,tmux_part,crossing-cap ECO (spares at the allocator),-7.7,-8,,,0,,alloc_restructure.rst
eco-trial-3,tmux_part,crossing-cap ECO (spares beside each decision),26.8,0,5.6,,0,,alloc_restructure.rst
part-route-r6,tmux_part,route (tags compared between heads),38.2,0,6.0,0,0,18065,alloc_restructure.rst
part-capslack-4,tmux_part,reserve at the decisions (routed SS),199.5,,,,,,alloc_restructure.rst
eco-trial-4,tmux_part,crossing-cap ECO on the restructured base,38.0,0,6.1,,0,,alloc_restructure.rst
top-flat-4,whole block,flat func SS and FF,38.2,0,4.5,,,,alloc_restructure.rst
part-signoff-4,tmux_part,sign-off,44.6,0,4.2,0,0,17958,alloc_restructure.rst
top-signoff-4,tmux_top,sign-off (port_buffers failed on core_rst_n),,,,0,0,,top_signoff.rst
top-flat-5,whole block,flat func SS and FF,38.2,0,4.5,,,,top_signoff.rst
top-signoff-5,tmux_top,sign-off,92.5,0,14.0,0,0,213325,top_signoff.rst
eco-part-signoff-1,tmux_part (ECO),sign-off,43.1,0,4.3,0,0,17958,eco_signoff.rst
eco-top-signoff-1,tmux_top (ECO),sign-off (bench and frozen configuration errors),,,,0,,,eco_signoff.rst
eco-top-signoff-2,tmux_top (ECO),sign-off (frozen refused: tool row),92.5,0,14.0,0,0,213325,eco_signoff.rst
eco-top-signoff-3,tmux_top (ECO),sign-off (open: frozen tool row),92.5,0,14.0,0,0,213325,eco_signoff.rst
signoff-clean-1,tmux_part,sign-off (clean make signoff),44.6,0,4.2,0,0,17958,clean_signoff.rst
signoff-clean-1,tmux_top,sign-off (clean make signoff),92.5,0,14.0,0,0,213325,clean_signoff.rst
signoff-clean-1,whole block,flat func SS and FF,38.2,0,4.5,,,,clean_signoff.rst
signoff-clean-1,tmux_part (ECO),sign-off (clean make signoff),43.1,0,4.3,0,0,17958,clean_signoff.rst
signoff-clean-1,tmux_top (ECO),sign-off (clean make signoff),92.5,0,14.0,0,0,213325,clean_signoff.rst
signoff-clean-1,whole block (ECO),flat func SS and FF,38.0,0,5.2,,,,clean_signoff.rst
drc-draws-1,tmux_part,DRC seeds 1 to 10,,,,,0,,drc_draws.rst
drc-draws-1,tmux_top,DRC seeds 1 and 2,,,,,0,,drc_draws.rst
signoff-clean-2,whole block (base),flat func SS and FF,38.2,0,4.5,,,,clean_signoff.rst
signoff-clean-2,whole block (ECO),flat func SS and FF,38.0,0,5.2,,,,clean_signoff.rst
release-1.0,tmux_part,release bars,44.6,0,4.2,,0,29183,release.rst
release-1.0,tmux_top,release bars,92.5,0,14.0,,0,213325,release.rst
release-1.0,tmux_part_eco,release bars,43.1,0,4.3,,0,29183,release.rst
release-1.0,tmux_top_eco,release bars,92.5,0,14.0,,0,213325,release.rst
part-gating-1,tmux_part,sign-off (dev: power slack clocks electrical goals),42.5,0,8.0,0,,17943,sram_clock_gating.rst
signoff-clean-3,tmux_part,sign-off (stopped: rtl failed),,,,,,,sram_clock_gating.rst
signoff-clean-4,tmux_part,sign-off (cut off: machine shut down),,,,,,,sram_clock_gating.rst
signoff-clean-5,tmux_part,sign-off (stopped: stale pending rows),42.5,0,8.0,0,0,17943,sram_clock_gating.rst
signoff-clean-6,tmux_part,sign-off (clean make signoff),42.5,0,8.0,0,0,17943,clean_signoff.rst
signoff-clean-6,tmux_top,sign-off (clean make signoff),92.6,0,11.7,0,0,213325,clean_signoff.rst
signoff-clean-6,whole block,flat func SS and FF,32.7,0,8.9,,,,clean_signoff.rst
signoff-clean-6,tmux_part (ECO),sign-off (clean make signoff),42.5,0,8.0,0,0,17943,clean_signoff.rst
signoff-clean-6,tmux_top (ECO),sign-off (clean make signoff),92.6,0,11.7,0,0,213325,clean_signoff.rst
signoff-clean-6,whole block (ECO),flat func SS and FF,32.8,0,9.0,,,,clean_signoff.rst
drc-draws-2,tmux_part,DRC seeds 0 to 6 (release 1.1),,,,,0,,drc_draws.rst
drc-draws-2,tmux_top,DRC seeds 0 to 16 (release 1.1),,,,,0,,drc_draws.rst
release-1.1,tmux_part,release bars,42.5,0,8.0,,0,29183,release.rst
release-1.1,tmux_top,release bars,92.6,0,11.7,,0,213325,release.rst
release-1.1,tmux_part_eco,release bars,42.5,0,8.0,,0,29183,release.rst
release-1.1,tmux_top_eco,release bars,92.6,0,11.7,,0,213325,release.rst
hold-count-1.1,tmux_part,routed (release 1.1),42.5,0,8.0,,0,9516,area_recovery.rst
area-1,tmux_part,final (dev),,,,,0,9187,area_recovery.rst
area-2,tmux_part,final (dev),,,,,0,9184,area_recovery.rst
area-3,tmux_part,final (dev),,,,,0,9149,area_recovery.rst
area-4,tmux_part,final (dev),,,,,0,9185,area_recovery.rst
area-5,tmux_part,final (dev),,,,,0,9189,area_recovery.rst
area-6,tmux_part,final (dev),,,,,0,9189,area_recovery.rst
area-7,tmux_part,final (dev),28.7,0,,,0,9148,area_recovery.rst
area-8,tmux_part,final (dev),,,,,0,9152,area_recovery.rst
area-9,tmux_part,final (dev),15.4,0,,,0,9129,area_recovery.rst
area-10,tmux_part,final (dev),15.6,0,8.5,,0,9139,area_recovery.rst
area-11,tmux_part,final (dev),16.3,0,,,0,9211,area_recovery.rst
area-12,tmux_part,final (dev),29.2,0,,,0,9199,area_recovery.rst
area-13,tmux_part,final (dev),21.6,0,,,0,9176,area_recovery.rst
area-14,tmux_part,final (dev),36.7,0,5.6,,0,9114,area_recovery.rst
signoff-clean-7,all,stopped in part-signoff,,,,,,,clean_signoff.rst
signoff-clean-8,tmux_part,sign-off PASS,33.9,0,6.0,,0,28496,clean_signoff.rst
signoff-clean-8,tmux_top,sign-off FAIL (parasitics),,,,,,,clean_signoff.rst
top-dev-1,tmux_top,slack and electrical,84.0,0,10.3,,0,208276,clean_signoff.rst
drc-dev-1,tmux_part,DRC seed 1 (working build c0b2981),,,,,0,,drc_draws.rst
drc-dev-1,tmux_top,DRC seed 1 (working build c0b2981),,,,,0,,drc_draws.rst
signoff-clean-9,tmux_part,sign-off PASS,33.9,0,6.0,,0,28496,clean_signoff.rst
signoff-clean-9,tmux_top,sign-off PASS,84.0,0,10.3,,0,208276,clean_signoff.rst
signoff-clean-10,tmux_part,sign-off PASS,33.9,0,6.0,,0,28496,clean_signoff.rst
signoff-clean-10,tmux_top,sign-off FAIL (structure),88.1,0,3.3,,0,208276,clean_signoff.rst
signoff-clean-10 top rerun,tmux_top,sign-off PASS,88.1,0,3.3,,0,208276,clean_signoff.rst
signoff-clean-10,tmux_part_eco,sign-off PASS,33.1,0,6.0,,0,28496,clean_signoff.rst
signoff-clean-10 ECO top,tmux_top_eco,sign-off PASS,88.1,0,3.3,,0,208276,clean_signoff.rst
