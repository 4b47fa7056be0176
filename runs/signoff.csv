name,figure,value
orr_lane,bench_replacements_per_cycle,2
orr_lane,bench_samples_per_cycle,16
orr_lane,bench_sustained_from_ns,967.6
orr_lane,bench_sustained_to_ns,4300.9
orr_lane,cell_area_um2,1762.69
orr_lane,core_area_um2,2850.68
orr_lane,die_area_um2,3089.44
orr_lane,excepted_endpoints,148
orr_lane,exceptions,27
orr_lane,hold_slack_ns,-0.002927
orr_lane,max_delays_ns,0.7
orr_lane,period_ns,0.909
orr_lane,power_mw,5.81832
orr_lane,setup_slack_ns,0.003472
orr_lane,synth_cells,9846
orr_lane,timed_endpoints,9470
orr_lane,wire_length_um,44184.3
orr_top,bench_replacements_per_cycle,2
orr_top,bench_samples_per_cycle,16
orr_top,bench_sustained_from_ns,967.6
orr_top,bench_sustained_to_ns,4300.9
orr_top,cell_area_um2,5504.02
orr_top,core_area_um2,51818.3
orr_top,die_area_um2,52424.4
orr_top,excepted_endpoints,1414
orr_top,exceptions,22
orr_top,hold_slack_ns,0.01205
orr_top,max_delays_ns,11.609
orr_top,period_ns,0.909
orr_top,power_mw,49.519
orr_top,setup_slack_ns,0.053814
orr_top,synth_cells,23785
orr_top,timed_endpoints,31804
orr_top,wire_length_um,322901
