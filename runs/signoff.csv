name,figure,value
mancos_tse,bench_scan_bytes_per_kcycle,32000
mancos_tse,bench_steady_end_ns,47533
mancos_tse,bench_steady_start_ns,13413
mancos_tse,cell_area_um2,394715
mancos_tse,core_area_um2,9.09154e+06
mancos_tse,die_area_um2,9.14598e+06
mancos_tse,excepted_endpoints,648
mancos_tse,exceptions,11
mancos_tse,hold_slack_ns,0.125957
mancos_tse,max_delays_ns,8.333
mancos_tse,period_ns,8.333
mancos_tse,power_mw,138.064
mancos_tse,setup_slack_ns,0.682705
mancos_tse,synth_cells,10410
mancos_tse,timed_endpoints,22082
mancos_tse,wire_length_um,2.07078e+06
mancos_tse_irq,bench_scan_bytes_per_kcycle,32000
mancos_tse_irq,bench_steady_end_ns,47533
mancos_tse_irq,bench_steady_start_ns,13413
mancos_tse_irq,cell_area_um2,418263
mancos_tse_irq,core_area_um2,9.34019e+06
mancos_tse_irq,die_area_um2,9.39537e+06
mancos_tse_irq,excepted_endpoints,648
mancos_tse_irq,exceptions,11
mancos_tse_irq,hold_slack_ns,0.099818
mancos_tse_irq,max_delays_ns,8.333
mancos_tse_irq,period_ns,8.333
mancos_tse_irq,power_mw,163.325
mancos_tse_irq,setup_slack_ns,0.637201
mancos_tse_irq,synth_cells,11493
mancos_tse_irq,timed_endpoints,22032
mancos_tse_irq,wire_length_um,2.02163e+06
tse_lane,bench_scan_bytes_per_kcycle,32000
tse_lane,bench_steady_end_ns,47533
tse_lane,bench_steady_start_ns,13413
tse_lane,cell_area_um2,677842
tse_lane,core_area_um2,1.80072e+06
tse_lane,die_area_um2,1.82461e+06
tse_lane,excepted_endpoints,0
tse_lane,exceptions,5
tse_lane,hold_slack_ns,0.119752
tse_lane,period_ns,8.333
tse_lane,power_mw,31.4012
tse_lane,setup_slack_ns,0.73813
tse_lane,synth_cells,24753
tse_lane,timed_endpoints,29328
tse_lane,wire_length_um,3.04707e+06
