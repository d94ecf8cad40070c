name,figure,value
wdec_slice,bench_big_layer_weights_per_lane_cycle,7.496
wdec_slice,bench_cycles,3364
wdec_slice,bench_slice_latency_cycles,11
wdec_slice,bench_weights_per_lane_cycle,7.482
wdec_slice,cell_area_um2,5708.46
wdec_slice,core_area_um2,13209.5
wdec_slice,die_area_um2,13474.3
wdec_slice,excepted_endpoints,15274
wdec_slice,exceptions,5
wdec_slice,hold_slack_ns,0.011255
wdec_slice,max_delays_ns,0.44
wdec_slice,period_ns,0.82
wdec_slice,power_mw,53.5336
wdec_slice,setup_slack_ns,0.01703
wdec_slice,synth_cells,29640
wdec_slice,timed_endpoints,40215
wdec_slice,wire_length_um,280923
wdec_top,bench_cycles,2291
wdec_top,bench_latency_cycles,15
wdec_top,bench_weights_per_lane_cycle,7.411
wdec_top,cell_area_um2,5322.37
wdec_top,core_area_um2,161111
wdec_top,die_area_um2,163109
wdec_top,excepted_endpoints,18336
wdec_top,exceptions,30
wdec_top,hold_slack_ns,0.005387
wdec_top,max_delays_ns,1
wdec_top,period_ns,5
wdec_top,power_mw,449.858
wdec_top,setup_slack_ns,0.036842
wdec_top,synth_cells,24605
wdec_top,timed_endpoints,43754
wdec_top,wire_length_um,580764
