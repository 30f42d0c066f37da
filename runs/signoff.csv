name,figure,value
mti_lane,bench_lane_bin_cycles,64
mti_lane,cell_area_um2,6402.38
mti_lane,core_area_um2,12754.9
mti_lane,die_area_um2,12879.3
mti_lane,excepted_endpoints,8
mti_lane,exceptions,6
mti_lane,hold_slack_ns,0.0057
mti_lane,max_delays_ns,11
mti_lane,period_ns,1
mti_lane,power_mw,11.8045
mti_lane,setup_slack_ns,0.020297
mti_lane,synth_cells,49845
mti_lane,timed_endpoints,20768
mti_lane,wire_length_um,235421
