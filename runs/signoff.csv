name,figure,value
seamark_dhc,bench_defect_latency_cycles,4
seamark_dhc,bench_pixels_per_kcycle,3990
seamark_dhc,bench_threshold_pass_cycles,732
seamark_dhc,cell_area_um2,721959
seamark_dhc,core_area_um2,3.6403e+06
seamark_dhc,die_area_um2,3.7275e+06
seamark_dhc,excepted_endpoints,11729
seamark_dhc,exceptions,11
seamark_dhc,hold_slack_ns,0.06068
seamark_dhc,max_delays_ns,8
seamark_dhc,period_ns,8.333
seamark_dhc,power_mw,28.5395
seamark_dhc,setup_slack_ns,1.59785
seamark_dhc,synth_cells,26292
seamark_dhc,timed_endpoints,39967
seamark_dhc,wire_length_um,2.65585e+06
