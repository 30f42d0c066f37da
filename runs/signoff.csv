name,figure,value
mti_lane,bench_lane_bin_cycles,64
mti_lane,cell_area_um2,7025.46
mti_lane,core_area_um2,10128.9
mti_lane,die_area_um2,10252.6
mti_lane,excepted_endpoints,8
mti_lane,exceptions,7
mti_lane,hold_slack_ns,0.004303
mti_lane,max_delays_ns,1
mti_lane,period_ns,1
mti_lane,power_mw,13.7613
mti_lane,setup_slack_ns,0.010837
mti_lane,synth_cells,54960
mti_lane,timed_endpoints,22923
mti_lane,wire_length_um,261918
mti_top,bench_passthrough_cycles,64
mti_top,bench_symbol_cycles,8192
mti_top,bench_symbol_drain_cycles,8568
mti_top,cell_area_um2,3712.88
mti_top,core_area_um2,219201
mti_top,die_area_um2,220351
mti_top,excepted_endpoints,834
mti_top,exceptions,16
mti_top,hold_slack_ns,0.011661
mti_top,max_delays_ns,1
mti_top,period_ns,1
mti_top,power_mw,224.817
mti_top,setup_slack_ns,0.009062
mti_top,synth_cells,16552
mti_top,timed_endpoints,27216
mti_top,wire_length_um,823613
