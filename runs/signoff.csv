name,figure,value
spd,bench_frame_cycles,4898
spd,bench_window_from_ns,7714.1
spd,bench_window_to_ns,254108
spd,cell_area_um2,954311
spd,core_area_um2,2.9635e+06
spd,die_area_um2,3.04078e+06
spd,excepted_endpoints,344
spd,exceptions,22
spd,hold_slack_ns,0.096657
spd,max_delays_ns,7.52
spd,period_ns,7.52
spd,power_mw,32.1244
spd,setup_slack_ns,0.930891
spd,synth_cells,50210
spd,timed_endpoints,67622
spd,wire_length_um,4.28592e+06
spd_150,bench_frame_cycles,4898
spd_150,bench_window_from_ns,7154.1
spd_150,bench_window_to_ns,225374
spd_150,cell_area_um2,954311
spd_150,core_area_um2,2.9635e+06
spd_150,die_area_um2,3.04078e+06
spd_150,excepted_endpoints,344
spd_150,exceptions,22
spd_150,hold_slack_ns,0.096657
spd_150,max_delays_ns,6.66
spd_150,period_ns,6.66
spd_150,power_mw,36.2248
spd_150,setup_slack_ns,0.070891
spd_150,synth_cells,50210
spd_150,timed_endpoints,67622
spd_150,wire_length_um,4.28592e+06
spd_150_eco,bench_frame_cycles,4898
spd_150_eco,bench_window_from_ns,7154.1
spd_150_eco,bench_window_to_ns,225374
spd_150_eco,cell_area_um2,949249
spd_150_eco,core_area_um2,2.9635e+06
spd_150_eco,die_area_um2,3.04078e+06
spd_150_eco,excepted_endpoints,348
spd_150_eco,exceptions,24
spd_150_eco,hold_slack_ns,0.054686
spd_150_eco,max_delays_ns,6.66
spd_150_eco,period_ns,6.66
spd_150_eco,power_mw,47.1412
spd_150_eco,setup_slack_ns,0.075211
spd_150_eco,synth_cells,49972
spd_150_eco,timed_endpoints,67160
spd_150_eco,wire_length_um,4.28882e+06
spd_eco,bench_frame_cycles,4898
spd_eco,bench_window_from_ns,7714.1
spd_eco,bench_window_to_ns,254108
spd_eco,cell_area_um2,949249
spd_eco,core_area_um2,2.9635e+06
spd_eco,die_area_um2,3.04078e+06
spd_eco,excepted_endpoints,348
spd_eco,exceptions,24
spd_eco,hold_slack_ns,0.054686
spd_eco,max_delays_ns,7.52
spd_eco,period_ns,7.52
spd_eco,power_mw,41.8207
spd_eco,setup_slack_ns,0.935211
spd_eco,synth_cells,49972
spd_eco,timed_endpoints,67160
spd_eco,wire_length_um,4.28882e+06
spd_one_lane,bench_frame_cycles,4898
spd_one_lane,bench_window_from_ns,7714.1
spd_one_lane,bench_window_to_ns,254108
spd_one_lane,cell_area_um2,528429
spd_one_lane,core_area_um2,1.6287e+06
spd_one_lane,die_area_um2,1.68611e+06
spd_one_lane,excepted_endpoints,348
spd_one_lane,exceptions,22
spd_one_lane,hold_slack_ns,0.070991
spd_one_lane,max_delays_ns,7.52
spd_one_lane,period_ns,7.52
spd_one_lane,power_mw,16.2066
spd_one_lane,setup_slack_ns,1.35412
spd_one_lane,synth_cells,26694
spd_one_lane,timed_endpoints,40470
spd_one_lane,wire_length_um,1.84855e+06
spd_one_lane_150,bench_frame_cycles,4898
spd_one_lane_150,bench_window_from_ns,7154.1
spd_one_lane_150,bench_window_to_ns,225374
spd_one_lane_150,cell_area_um2,528429
spd_one_lane_150,core_area_um2,1.6287e+06
spd_one_lane_150,die_area_um2,1.68611e+06
spd_one_lane_150,excepted_endpoints,348
spd_one_lane_150,exceptions,22
spd_one_lane_150,hold_slack_ns,0.070991
spd_one_lane_150,max_delays_ns,6.66
spd_one_lane_150,period_ns,6.66
spd_one_lane_150,power_mw,18.2689
spd_one_lane_150,setup_slack_ns,0.494118
spd_one_lane_150,synth_cells,26694
spd_one_lane_150,timed_endpoints,40470
spd_one_lane_150,wire_length_um,1.84855e+06
