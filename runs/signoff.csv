name,figure,value
wbe_lane-a,bench_lane_bits,128
wbe_lane-a,bench_page_cycles,64
wbe_lane-a,bench_refault_cycles,6
wbe_lane-a,cell_area_um2,4238.17
wbe_lane-a,core_area_um2,16554.1
wbe_lane-a,die_area_um2,17195.1
wbe_lane-a,excepted_endpoints,0
wbe_lane-a,exceptions,2
wbe_lane-a,hold_slack_ns,0.006416
wbe_lane-a,period_ns,0.74
wbe_lane-a,power_mw,39.5297
wbe_lane-a,setup_slack_ns,0.032472
wbe_lane-a,synth_cells,15932
wbe_lane-a,timed_endpoints,33932
wbe_lane-a,wire_length_um,238541
wbe_lane-b,bench_lane_bits,128
wbe_lane-b,bench_page_cycles,64
wbe_lane-b,bench_refault_cycles,6
wbe_lane-b,cell_area_um2,4298.23
wbe_lane-b,core_area_um2,15206.9
wbe_lane-b,die_area_um2,15809.4
wbe_lane-b,excepted_endpoints,0
wbe_lane-b,exceptions,2
wbe_lane-b,hold_slack_ns,0.006654
wbe_lane-b,period_ns,0.74
wbe_lane-b,power_mw,39.8282
wbe_lane-b,setup_slack_ns,0.020371
wbe_lane-b,synth_cells,15932
wbe_lane-b,timed_endpoints,33932
wbe_lane-b,wire_length_um,238242
wbe_top-a,bench_lane_bits,128
wbe_top-a,bench_page_cycles,64
wbe_top-a,bench_refault_cycles,6
wbe_top-a,cell_area_um2,9127.95
wbe_top-a,core_area_um2,153984
wbe_top-a,die_area_um2,155733
wbe_top-a,excepted_endpoints,140
wbe_top-a,exceptions,12
wbe_top-a,hold_slack_ns,0.006082
wbe_top-a,max_delays_ns,1.34
wbe_top-a,page_bit_cycles,8192
wbe_top-a,period_ns,0.74
wbe_top-a,power_mw,310.774
wbe_top-a,setup_slack_ns,0.025203
wbe_top-a,synth_cells,34980
wbe_top-a,timed_endpoints,68316
wbe_top-a,wire_length_um,1.34288e+06
wbe_top-b,bench_lane_bits,128
wbe_top-b,bench_page_cycles,64
wbe_top-b,bench_refault_cycles,6
wbe_top-b,cell_area_um2,9171.78
wbe_top-b,core_area_um2,141455
wbe_top-b,die_area_um2,143150
wbe_top-b,excepted_endpoints,140
wbe_top-b,exceptions,12
wbe_top-b,hold_slack_ns,0.007581
wbe_top-b,max_delays_ns,1.34
wbe_top-b,page_bit_cycles,8192
wbe_top-b,period_ns,0.74
wbe_top-b,power_mw,312.484
wbe_top-b,setup_slack_ns,0.025623
wbe_top-b,synth_cells,34980
wbe_top-b,timed_endpoints,68316
wbe_top-b,wire_length_um,1.33217e+06
wbe_tracker-a,bench_lane_bits,128
wbe_tracker-a,bench_page_cycles,64
wbe_tracker-a,bench_refault_cycles,6
wbe_tracker-a,cell_area_um2,8870.28
wbe_tracker-a,core_area_um2,15419
wbe_tracker-a,die_area_um2,16048.7
wbe_tracker-a,excepted_endpoints,0
wbe_tracker-a,exceptions,2
wbe_tracker-a,hold_slack_ns,0.009774
wbe_tracker-a,period_ns,0.74
wbe_tracker-a,power_mw,29.2376
wbe_tracker-a,setup_slack_ns,0.021099
wbe_tracker-a,synth_cells,52684
wbe_tracker-a,timed_endpoints,44042
wbe_tracker-a,wire_length_um,427814
wbe_tracker-b,bench_lane_bits,128
wbe_tracker-b,bench_page_cycles,64
wbe_tracker-b,bench_refault_cycles,6
wbe_tracker-b,cell_area_um2,8981.64
wbe_tracker-b,core_area_um2,14164.2
wbe_tracker-b,die_area_um2,14755.4
wbe_tracker-b,excepted_endpoints,0
wbe_tracker-b,exceptions,2
wbe_tracker-b,hold_slack_ns,0.007386
wbe_tracker-b,period_ns,0.74
wbe_tracker-b,power_mw,30.1065
wbe_tracker-b,setup_slack_ns,0.039573
wbe_tracker-b,synth_cells,52684
wbe_tracker-b,timed_endpoints,44042
wbe_tracker-b,wire_length_um,406041
