name,figure,value
seamark_dhc,bench_defect_latency_cycles,4
seamark_dhc,bench_pixels_per_kcycle,3990
seamark_dhc,bench_threshold_pass_cycles,732
seamark_dhc,cell_area_um2,723360
seamark_dhc,core_area_um2,3.6403e+06
seamark_dhc,die_area_um2,3.7275e+06
seamark_dhc,die_aspect_ratio,1.78775
seamark_dhc,excepted_endpoints,11729
seamark_dhc,exceptions,11
seamark_dhc,hold_slack_ns,0.074403
seamark_dhc,max_delays_ns,8
seamark_dhc,period_ns,8.333
seamark_dhc,power_mw,28.3926
seamark_dhc,setup_slack_ns,1.33217
seamark_dhc,synth_cells,26419
seamark_dhc,timed_endpoints,39967
seamark_dhc,wire_length_um,2.74471e+06
seamark_dhc_150,bench_defect_latency_cycles,4
seamark_dhc_150,bench_pixels_per_kcycle,3990
seamark_dhc_150,bench_threshold_pass_cycles,732
seamark_dhc_150,cell_area_um2,740680
seamark_dhc_150,core_area_um2,3.6403e+06
seamark_dhc_150,die_area_um2,3.7275e+06
seamark_dhc_150,die_aspect_ratio,1.78775
seamark_dhc_150,excepted_endpoints,11957
seamark_dhc_150,exceptions,11
seamark_dhc_150,hold_slack_ns,0.094637
seamark_dhc_150,max_delays_ns,6.4
seamark_dhc_150,period_ns,6.667
seamark_dhc_150,power_mw,36.4724
seamark_dhc_150,setup_slack_ns,0.353561
seamark_dhc_150,synth_cells,26779
seamark_dhc_150,timed_endpoints,40361
seamark_dhc_150,wire_length_um,2.82383e+06
seamark_dhc_150_m1,bench_defect_latency_cycles,4
seamark_dhc_150_m1,bench_pixels_per_kcycle,3994
seamark_dhc_150_m1,bench_threshold_pass_cycles,732
seamark_dhc_150_m1,cell_area_um2,771635
seamark_dhc_150_m1,core_area_um2,3.6403e+06
seamark_dhc_150_m1,die_area_um2,3.7275e+06
seamark_dhc_150_m1,die_aspect_ratio,1.78775
seamark_dhc_150_m1,excepted_endpoints,12336
seamark_dhc_150_m1,exceptions,11
seamark_dhc_150_m1,hold_slack_ns,0.088465
seamark_dhc_150_m1,max_delays_ns,6.4
seamark_dhc_150_m1,period_ns,6.667
seamark_dhc_150_m1,power_mw,37.7855
seamark_dhc_150_m1,setup_slack_ns,0.120155
seamark_dhc_150_m1,synth_cells,27488
seamark_dhc_150_m1,timed_endpoints,42120
seamark_dhc_150_m1,wire_length_um,2.94448e+06
seamark_dhc_compact,bench_defect_latency_cycles,4
seamark_dhc_compact,bench_pixels_per_kcycle,3994
seamark_dhc_compact,bench_threshold_pass_cycles,732
seamark_dhc_compact,cell_area_um2,775081
seamark_dhc_compact,core_area_um2,2.90175e+06
seamark_dhc_compact,die_area_um2,2.97971e+06
seamark_dhc_compact,die_aspect_ratio,1.79342
seamark_dhc_compact,excepted_endpoints,12336
seamark_dhc_compact,exceptions,11
seamark_dhc_compact,hold_slack_ns,0.064934
seamark_dhc_compact,max_delays_ns,8
seamark_dhc_compact,period_ns,8.333
seamark_dhc_compact,power_mw,28.849
seamark_dhc_compact,setup_slack_ns,1.15887
seamark_dhc_compact,synth_cells,27577
seamark_dhc_compact,timed_endpoints,42120
seamark_dhc_compact,wire_length_um,3.34749e+06
seamark_dhc_eco,bench_defect_latency_cycles,4
seamark_dhc_eco,bench_pixels_per_kcycle,3990
seamark_dhc_eco,bench_threshold_pass_cycles,732
seamark_dhc_eco,cell_area_um2,725294
seamark_dhc_eco,core_area_um2,3.6403e+06
seamark_dhc_eco,die_area_um2,3.7275e+06
seamark_dhc_eco,die_aspect_ratio,1.78775
seamark_dhc_eco,eco_changed_cells,140
seamark_dhc_eco,excepted_endpoints,11729
seamark_dhc_eco,exceptions,11
seamark_dhc_eco,hold_slack_ns,0.07458
seamark_dhc_eco,max_delays_ns,8
seamark_dhc_eco,period_ns,8.333
seamark_dhc_eco,power_mw,28.7312
seamark_dhc_eco,setup_slack_ns,0.921113
seamark_dhc_eco,synth_cells,26419
seamark_dhc_eco,timed_endpoints,39967
seamark_dhc_eco,wire_length_um,2.79545e+06
seamark_dhc_floor,bench_defect_latency_cycles,4
seamark_dhc_floor,bench_pixels_per_kcycle,3994
seamark_dhc_floor,bench_threshold_pass_cycles,732
seamark_dhc_floor,cell_area_um2,764354
seamark_dhc_floor,core_area_um2,3.6403e+06
seamark_dhc_floor,die_area_um2,3.7275e+06
seamark_dhc_floor,die_aspect_ratio,1.78775
seamark_dhc_floor,excepted_endpoints,12276
seamark_dhc_floor,exceptions,11
seamark_dhc_floor,hold_slack_ns,0.081688
seamark_dhc_floor,max_delays_ns,8
seamark_dhc_floor,period_ns,8.333
seamark_dhc_floor,power_mw,29.724
seamark_dhc_floor,setup_slack_ns,1.5434
seamark_dhc_floor,synth_cells,27354
seamark_dhc_floor,timed_endpoints,41922
seamark_dhc_floor,wire_length_um,2.89044e+06
seamark_dhc_x16,bench_defect_latency_cycles,4
seamark_dhc_x16,bench_pixels_per_kcycle,3990
seamark_dhc_x16,bench_threshold_pass_cycles,732
seamark_dhc_x16,cell_area_um2,766653
seamark_dhc_x16,core_area_um2,2.23673e+06
seamark_dhc_x16,die_area_um2,2.30464e+06
seamark_dhc_x16,die_aspect_ratio,1.70027
seamark_dhc_x16,excepted_endpoints,11957
seamark_dhc_x16,exceptions,11
seamark_dhc_x16,hold_slack_ns,0.094065
seamark_dhc_x16,max_delays_ns,8
seamark_dhc_x16,period_ns,8.333
seamark_dhc_x16,power_mw,24.0586
seamark_dhc_x16,setup_slack_ns,1.80641
seamark_dhc_x16,synth_cells,26870
seamark_dhc_x16,timed_endpoints,40361
seamark_dhc_x16,wire_length_um,2.70991e+06
seamark_dhc_x16_lp,bench_defect_latency_cycles,4
seamark_dhc_x16_lp,bench_pixels_per_kcycle,3994
seamark_dhc_x16_lp,bench_sram_mw,4.19
seamark_dhc_x16_lp,bench_threshold_pass_cycles,414
seamark_dhc_x16_lp,cell_area_um2,909778
seamark_dhc_x16_lp,core_area_um2,2.23673e+06
seamark_dhc_x16_lp,die_area_um2,2.30464e+06
seamark_dhc_x16_lp,die_aspect_ratio,1.70027
seamark_dhc_x16_lp,excepted_endpoints,14316
seamark_dhc_x16_lp,exceptions,11
seamark_dhc_x16_lp,hold_slack_ns,0.068292
seamark_dhc_x16_lp,max_delays_ns,8
seamark_dhc_x16_lp,period_ns,8.333
seamark_dhc_x16_lp,power_counted_mw,22.7154
seamark_dhc_x16_lp,power_mw,19.0392
seamark_dhc_x16_lp,setup_slack_ns,1.62441
seamark_dhc_x16_lp,synth_cells,31691
seamark_dhc_x16_lp,timed_endpoints,48619
seamark_dhc_x16_lp,wire_length_um,3.56531e+06
seamark_dhc_x16_mbist,bench_defect_latency_cycles,4
seamark_dhc_x16_mbist,bench_pixels_per_kcycle,3990
seamark_dhc_x16_mbist,bench_threshold_pass_cycles,732
seamark_dhc_x16_mbist,cell_area_um2,814083
seamark_dhc_x16_mbist,core_area_um2,2.23673e+06
seamark_dhc_x16_mbist,die_area_um2,2.30464e+06
seamark_dhc_x16_mbist,die_aspect_ratio,1.70027
seamark_dhc_x16_mbist,excepted_endpoints,13078
seamark_dhc_x16_mbist,exceptions,11
seamark_dhc_x16_mbist,hold_slack_ns,0.100919
seamark_dhc_x16_mbist,max_delays_ns,8
seamark_dhc_x16_mbist,period_ns,8.333
seamark_dhc_x16_mbist,power_mw,24.8973
seamark_dhc_x16_mbist,setup_slack_ns,1.62726
seamark_dhc_x16_mbist,synth_cells,28399
seamark_dhc_x16_mbist,timed_endpoints,43409
seamark_dhc_x16_mbist,wire_length_um,3.00718e+06
