name,figure,value
uruk_chip,bench_cycles_per_symbol,1580
uruk_chip,cell_area_um2,631161
uruk_chip,core_area_um2,4.1291e+06
uruk_chip,die_area_um2,7.58584e+06
uruk_chip,excepted_endpoints,2360
uruk_chip,exceptions,22
uruk_chip,hold_slack_ns,0.042909
uruk_chip,max_delays_ns,100.39
uruk_chip,period_ns,8.695
uruk_chip,power_mw,48.9305
uruk_chip,setup_slack_ns,0.116211
uruk_chip,synth_cells,38835
uruk_chip,timed_endpoints,22472
uruk_chip,wire_length_um,2.29139e+06
uruk_chip_eco1,bench_cycles_per_symbol,1580
uruk_chip_eco1,cell_area_um2,632335
uruk_chip_eco1,core_area_um2,4.1291e+06
uruk_chip_eco1,die_area_um2,7.58584e+06
uruk_chip_eco1,excepted_endpoints,2368
uruk_chip_eco1,exceptions,22
uruk_chip_eco1,hold_slack_ns,0.046858
uruk_chip_eco1,max_delays_ns,100.39
uruk_chip_eco1,period_ns,8.695
uruk_chip_eco1,power_mw,48.9555
uruk_chip_eco1,setup_slack_ns,0.116906
uruk_chip_eco1,synth_cells,39326
uruk_chip_eco1,timed_endpoints,22496
uruk_chip_eco1,wire_length_um,2.31598e+06
uruk_chip_eco2,bench_cycles_per_symbol,1580
uruk_chip_eco2,cell_area_um2,632456
uruk_chip_eco2,core_area_um2,4.1291e+06
uruk_chip_eco2,die_area_um2,7.58584e+06
uruk_chip_eco2,excepted_endpoints,2380
uruk_chip_eco2,exceptions,22
uruk_chip_eco2,hold_slack_ns,0.046858
uruk_chip_eco2,max_delays_ns,100.39
uruk_chip_eco2,period_ns,8.695
uruk_chip_eco2,power_mw,48.8845
uruk_chip_eco2,setup_slack_ns,0.116905
uruk_chip_eco2,synth_cells,39175
uruk_chip_eco2,timed_endpoints,22516
uruk_chip_eco2,wire_length_um,2.32385e+06
uruk_chip_eco3,bench_cycles_per_symbol,1580
uruk_chip_eco3,cell_area_um2,631555
uruk_chip_eco3,core_area_um2,4.1291e+06
uruk_chip_eco3,die_area_um2,7.58584e+06
uruk_chip_eco3,excepted_endpoints,2386
uruk_chip_eco3,exceptions,22
uruk_chip_eco3,hold_slack_ns,0.022256
uruk_chip_eco3,max_delays_ns,100.39
uruk_chip_eco3,period_ns,8.695
uruk_chip_eco3,power_mw,43.4643
uruk_chip_eco3,setup_slack_ns,0.024093
uruk_chip_eco3,synth_cells,37765
uruk_chip_eco3,timed_endpoints,23192
uruk_chip_eco3,wire_length_um,2.4119e+06
uruk_chip_x4,bench_cycles_per_symbol,798
uruk_chip_x4,cell_area_um2,701841
uruk_chip_x4,core_area_um2,5.14382e+06
uruk_chip_x4,die_area_um2,8.92814e+06
uruk_chip_x4,excepted_endpoints,2550
uruk_chip_x4,exceptions,21
uruk_chip_x4,hold_slack_ns,-0.098069
uruk_chip_x4,max_delays_ns,100.39
uruk_chip_x4,period_ns,8.695
uruk_chip_x4,power_mw,56.2117
uruk_chip_x4,setup_slack_ns,-1.35559
uruk_chip_x4,synth_cells,39099
uruk_chip_x4,timed_endpoints,23987
uruk_chip_x4,wire_length_um,3.73383e+06
uruk_lane,bench_cycles_per_symbol,1580
uruk_lane,cell_area_um2,339280
uruk_lane,core_area_um2,790091
uruk_lane,die_area_um2,828954
uruk_lane,excepted_endpoints,0
uruk_lane,exceptions,2
uruk_lane,hold_slack_ns,0.044824
uruk_lane,period_ns,8.695
uruk_lane,power_mw,14.1573
uruk_lane,setup_slack_ns,0.258438
uruk_lane,synth_cells,18844
uruk_lane,timed_endpoints,9602
uruk_lane,wire_length_um,919178
uruk_lane_eco2,bench_cycles_per_symbol,1580
uruk_lane_eco2,cell_area_um2,339264
uruk_lane_eco2,core_area_um2,790091
uruk_lane_eco2,die_area_um2,828954
uruk_lane_eco2,excepted_endpoints,0
uruk_lane_eco2,exceptions,2
uruk_lane_eco2,hold_slack_ns,0.049622
uruk_lane_eco2,period_ns,8.695
uruk_lane_eco2,power_mw,14.1752
uruk_lane_eco2,setup_slack_ns,0.267238
uruk_lane_eco2,synth_cells,19016
uruk_lane_eco2,timed_endpoints,9616
uruk_lane_eco2,wire_length_um,923747
uruk_lane_eco3,bench_cycles_per_symbol,1580
uruk_lane_eco3,cell_area_um2,339509
uruk_lane_eco3,core_area_um2,790091
uruk_lane_eco3,die_area_um2,828954
uruk_lane_eco3,excepted_endpoints,0
uruk_lane_eco3,exceptions,2
uruk_lane_eco3,hold_slack_ns,0.026536
uruk_lane_eco3,period_ns,8.695
uruk_lane_eco3,power_mw,13.7818
uruk_lane_eco3,setup_slack_ns,0.333177
uruk_lane_eco3,synth_cells,18762
uruk_lane_eco3,timed_endpoints,9722
uruk_lane_eco3,wire_length_um,925141
uruk_lane_x4,bench_cycles_per_symbol,798
uruk_lane_x4,cell_area_um2,286826
uruk_lane_x4,core_area_um2,639598
uruk_lane_x4,die_area_um2,674730
uruk_lane_x4,excepted_endpoints,0
uruk_lane_x4,exceptions,2
uruk_lane_x4,hold_slack_ns,0.088266
uruk_lane_x4,period_ns,8.695
uruk_lane_x4,power_mw,10.0897
uruk_lane_x4,setup_slack_ns,0.321539
uruk_lane_x4,synth_cells,17033
uruk_lane_x4,timed_endpoints,7480
uruk_lane_x4,wire_length_um,835069
