name,figure,value
tse_lane,bench_scan_bytes_per_kcycle,32000
tse_lane,bench_steady_end_ns,47533
tse_lane,bench_steady_start_ns,13413
tse_lane,cell_area_um2,694810
tse_lane,core_area_um2,1.85195e+06
tse_lane,die_area_um2,1.87618e+06
tse_lane,excepted_endpoints,0
tse_lane,exceptions,5
tse_lane,hold_slack_ns,0.113887
tse_lane,period_ns,8.333
tse_lane,power_mw,37.0738
tse_lane,setup_slack_ns,0.606405
tse_lane,synth_cells,28626
tse_lane,timed_endpoints,29246
tse_lane,wire_length_um,3.01666e+06
