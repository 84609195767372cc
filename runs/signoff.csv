name,figure,value
maumee_brx,bench_detect_cycles,16384
maumee_brx,bench_report_window_ns,423238
maumee_brx,bench_stamp_latency_ns,239991
maumee_brx,bench_stamp_latency_spread_ns,0
maumee_brx,cell_area_um2,870798
maumee_brx,core_area_um2,3.06298e+06
maumee_brx,die_area_um2,3.14086e+06
maumee_brx,die_aspect,1.49074
maumee_brx,excepted_endpoints,884
maumee_brx,exceptions,16
maumee_brx,hold_slack_ns,0.049467
maumee_brx,max_delays_ns,98.695
maumee_brx,period_ns,8.695
maumee_brx,power_mw,33.166
maumee_brx,setup_slack_ns,0.649765
maumee_brx,synth_cells,39904
maumee_brx,timed_endpoints,34656
maumee_brx,wire_length_um,3.2028e+06
