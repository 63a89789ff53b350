name,figure,value
karst_dly,bench_focal_cycles,80
karst_dly,bench_idle_end_ns,597664
karst_dly,bench_idle_start_ns,574329
karst_dly,bench_latency_cycles,9
karst_dly,bench_load_end_ns,573596
karst_dly,bench_load_start_ns,275961
karst_dly,cell_area_um2,1.20223e+06
karst_dly,core_area_um2,5.3619e+06
karst_dly,die_area_um2,5.46393e+06
karst_dly,excepted_endpoints,2400
karst_dly,exceptions,16
karst_dly,hold_slack_ns,0.063967
karst_dly,max_delays_ns,91.111
karst_dly,period_ns,11.111
karst_dly,power_mw,29.7606
karst_dly,setup_slack_ns,1.05856
karst_dly,synth_cells,46922
karst_dly,timed_endpoints,49068
karst_dly,wire_length_um,3.54423e+06
karst_dly_120,bench_focal_cycles,80
karst_dly_120,bench_idle_end_ns,461033
karst_dly_120,bench_idle_start_ns,443531
karst_dly_120,bench_latency_cycles,9
karst_dly_120,bench_load_end_ns,442915
karst_dly_120,bench_load_start_ns,219688
karst_dly_120,cell_area_um2,1.19388e+06
karst_dly_120,core_area_um2,5.3619e+06
karst_dly_120,die_area_um2,5.46393e+06
karst_dly_120,excepted_endpoints,3530
karst_dly_120,exceptions,18
karst_dly_120,hold_slack_ns,0.086734
karst_dly_120,max_delays_ns,88.333
karst_dly_120,multicycles,3
karst_dly_120,period_ns,8.333
karst_dly_120,power_mw,37.7191
karst_dly_120,setup_slack_ns,0.357748
karst_dly_120,synth_cells,46716
karst_dly_120,timed_endpoints,48541
karst_dly_120,wire_length_um,3.50011e+06
karst_dly_eco,bench_focal_cycles,80
karst_dly_eco,bench_idle_end_ns,597664
karst_dly_eco,bench_idle_start_ns,574329
karst_dly_eco,bench_latency_cycles,9
karst_dly_eco,bench_load_end_ns,573596
karst_dly_eco,bench_load_start_ns,275961
karst_dly_eco,cell_area_um2,1.27357e+06
karst_dly_eco,core_area_um2,5.3619e+06
karst_dly_eco,die_area_um2,5.46393e+06
karst_dly_eco,excepted_endpoints,2398
karst_dly_eco,exceptions,16
karst_dly_eco,hold_slack_ns,0.044592
karst_dly_eco,max_delays_ns,91.111
karst_dly_eco,period_ns,11.111
karst_dly_eco,power_mw,52.8062
karst_dly_eco,setup_slack_ns,2.16332
karst_dly_eco,synth_cells,54827
karst_dly_eco,timed_endpoints,45140
karst_dly_eco,wire_length_um,3.77043e+06
