name,figure,value
wdu_slice,bench_cycles,4160
wdu_slice,cell_area_um2,4741.21
wdu_slice,core_area_um2,22212.9
wdu_slice,die_area_um2,23519.3
wdu_slice,excepted_endpoints,0
wdu_slice,exceptions,2
wdu_slice,hold_slack_ns,-0.02393
wdu_slice,period_ns,1
wdu_slice,power_mw,52.4054
wdu_slice,setup_slack_ns,-0.132167
wdu_slice,synth_cells,27300
wdu_slice,timed_endpoints,31316
wdu_slice,wire_length_um,420040
