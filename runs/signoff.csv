name,figure,value
rsc,bench_cycles,41256
rsc,bench_pixel_rate,0.973
rsc,bench_traffic_end_ns,407325
rsc,bench_traffic_start_ns,1797.6
rsc,cell_area_um2,454835
rsc,core_area_um2,4.66606e+06
rsc,die_area_um2,4.79693e+06
rsc,excepted_endpoints,2426
rsc,exceptions,18
rsc,hold_slack_ns,0.115961
rsc,max_delays_ns,100
rsc,period_ns,10
rsc,power_mw,125.586
rsc,setup_slack_ns,0.430619
rsc,synth_cells,28021
rsc,timed_endpoints,34440
rsc,wire_length_um,2.94016e+06
rsc_compact,bench_cycles,41256
rsc_compact,bench_pixel_rate,0.973
rsc_compact,bench_traffic_end_ns,407325
rsc_compact,bench_traffic_start_ns,1797.6
rsc_compact,cell_area_um2,456824
rsc_compact,core_area_um2,3.57722e+06
rsc_compact,die_area_um2,3.65903e+06
rsc_compact,excepted_endpoints,2416
rsc_compact,exceptions,18
rsc_compact,hold_slack_ns,0.109554
rsc_compact,max_delays_ns,100
rsc_compact,period_ns,10
rsc_compact,power_mw,128.672
rsc_compact,setup_slack_ns,0.685881
rsc_compact,synth_cells,28680
rsc_compact,timed_endpoints,34941
rsc_compact,wire_length_um,2.50338e+06
rsc_metal,bench_cycles,41256
rsc_metal,bench_pixel_rate,0.973
rsc_metal,bench_traffic_end_ns,407325
rsc_metal,bench_traffic_start_ns,1797.6
rsc_metal,cell_area_um2,458821
rsc_metal,core_area_um2,4.66606e+06
rsc_metal,die_area_um2,4.79693e+06
rsc_metal,excepted_endpoints,2430
rsc_metal,exceptions,18
rsc_metal,hold_slack_ns,0.111493
rsc_metal,max_delays_ns,100
rsc_metal,period_ns,10
rsc_metal,power_mw,125.848
rsc_metal,setup_slack_ns,0.447763
rsc_metal,synth_cells,28680
rsc_metal,timed_endpoints,34621
rsc_metal,wire_length_um,3.13183e+06
rsc_threshold,bench_cycles,41147
rsc_threshold,bench_pixel_rate,0.973
rsc_threshold,bench_traffic_end_ns,508706
rsc_threshold,bench_traffic_start_ns,1797.6
rsc_threshold,cell_area_um2,437004
rsc_threshold,core_area_um2,4.66606e+06
rsc_threshold,die_area_um2,4.79693e+06
rsc_threshold,excepted_endpoints,2458
rsc_threshold,exceptions,18
rsc_threshold,hold_slack_ns,0.110661
rsc_threshold,max_delays_ns,102.5
rsc_threshold,period_ns,12.5
rsc_threshold,power_mw,124.089
rsc_threshold,setup_slack_ns,0.655608
rsc_threshold,synth_cells,25464
rsc_threshold,timed_endpoints,33582
rsc_threshold,wire_length_um,2.96619e+06
