name,figure,value
spd,bench_frame_cycles,4898
spd,bench_window_from_ns,7414.1
spd,bench_window_to_ns,253808
spd,cell_area_um2,936352
spd,core_area_um2,2.9635e+06
spd,die_area_um2,3.04078e+06
spd,excepted_endpoints,344
spd,exceptions,24
spd,hold_slack_ns,0.093489
spd,max_delays_ns,7.52
spd,period_ns,7.52
spd,power_mw,40.3343
spd,setup_slack_ns,1.02869
spd,synth_cells,49740
spd,timed_endpoints,66724
spd,wire_length_um,4.16058e+06
spd_150,bench_frame_cycles,4898
spd_150,bench_window_from_ns,6874.1
spd_150,bench_window_to_ns,225095
spd_150,cell_area_um2,936352
spd_150,core_area_um2,2.9635e+06
spd_150,die_area_um2,3.04078e+06
spd_150,excepted_endpoints,344
spd_150,exceptions,24
spd_150,hold_slack_ns,0.093489
spd_150,max_delays_ns,6.66
spd_150,period_ns,6.66
spd_150,power_mw,45.4664
spd_150,setup_slack_ns,0.168691
spd_150,synth_cells,49740
spd_150,timed_endpoints,66724
spd_150,wire_length_um,4.16058e+06
