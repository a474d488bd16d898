name,figure,value
kericho_wdu,bench_cycles,11760
kericho_wdu,bench_lanes,2
kericho_wdu,bench_macs_per_cycle,128
kericho_wdu,bench_slice_order_macs_per_cycle,111.17
kericho_wdu,cell_area_um2,5094.97
kericho_wdu,core_area_um2,219850
kericho_wdu,die_area_um2,220224
kericho_wdu,excepted_endpoints,494
kericho_wdu,exceptions,10
kericho_wdu,hold_slack_ns,0.003754
kericho_wdu,mac_rate_per_lane,64
kericho_wdu,max_delays_ns,1
kericho_wdu,period_ns,1
kericho_wdu,power_mw,431.538
kericho_wdu,setup_slack_ns,0.005153
kericho_wdu,synth_cells,22072
kericho_wdu,timed_endpoints,44922
kericho_wdu,wire_length_um,309697
wdu_slice,bench_cycles,4160
wdu_slice,cell_area_um2,4907.31
wdu_slice,core_area_um2,22212.9
wdu_slice,die_area_um2,23519.3
wdu_slice,excepted_endpoints,0
wdu_slice,exceptions,3
wdu_slice,hold_slack_ns,0.001094
wdu_slice,period_ns,1
wdu_slice,power_mw,52.9958
wdu_slice,setup_slack_ns,0.001182
wdu_slice,synth_cells,27488
wdu_slice,timed_endpoints,31316
wdu_slice,wire_length_um,422706
