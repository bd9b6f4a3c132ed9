name,figure,value
pme,bench_access_rate_milli,2000
pme,bench_page_copy_cycles,128
pme,bench_verdict_latency_cycles,6
pme,bench_virus_end_ns,6404
pme,bench_virus_start_ns,2876
pme,cell_area_um2,3207.45
pme,core_area_um2,70433.1
pme,die_area_um2,71590.3
pme,excepted_endpoints,966
pme,exceptions,14
pme,hold_slack_ns,0.005077
pme,max_delays_ns,1.176
pme,period_ns,1.176
pme,power_mw,171.357
pme,setup_slack_ns,0.130078
pme,synth_cells,15165
pme,timed_endpoints,37750
pme,wire_length_um,432329
pme_1ghz,bench_access_rate_milli,2000
pme_1ghz,bench_page_copy_cycles,128
pme_1ghz,bench_verdict_latency_cycles,6
pme_1ghz,bench_virus_end_ns,5469
pme_1ghz,bench_virus_start_ns,2469
pme_1ghz,cell_area_um2,3291.36
pme_1ghz,core_area_um2,70433.1
pme_1ghz,die_area_um2,71590.3
pme_1ghz,excepted_endpoints,966
pme_1ghz,exceptions,14
pme_1ghz,hold_slack_ns,0.006962
pme_1ghz,max_delays_ns,1
pme_1ghz,period_ns,1
pme_1ghz,power_mw,200.949
pme_1ghz,setup_slack_ns,0.059862
pme_1ghz,synth_cells,15019
pme_1ghz,timed_endpoints,37840
pme_1ghz,wire_length_um,439200
pme_1ghz_eco,bench_access_rate_milli,2000
pme_1ghz_eco,bench_page_copy_cycles,128
pme_1ghz_eco,bench_verdict_latency_cycles,6
pme_1ghz_eco,bench_virus_end_ns,5469
pme_1ghz_eco,bench_virus_start_ns,2469
pme_1ghz_eco,cell_area_um2,3291.36
pme_1ghz_eco,core_area_um2,70433.1
pme_1ghz_eco,die_area_um2,71590.3
pme_1ghz_eco,excepted_endpoints,966
pme_1ghz_eco,exceptions,14
pme_1ghz_eco,hold_slack_ns,0.006961
pme_1ghz_eco,max_delays_ns,1
pme_1ghz_eco,period_ns,1
pme_1ghz_eco,power_mw,200.95
pme_1ghz_eco,setup_slack_ns,0.061752
pme_1ghz_eco,synth_cells,15012
pme_1ghz_eco,timed_endpoints,37843
pme_1ghz_eco,wire_length_um,439284
pme_4k,bench_access_rate_milli,2000
pme_4k,bench_capacity_sample_missed,0
pme_4k,bench_capacity_sample_pages,64
pme_4k,bench_page_copy_cycles,128
pme_4k,bench_verdict_latency_cycles,6
pme_4k,bench_virus_end_ns,6404
pme_4k,bench_virus_start_ns,2876
pme_4k,cell_area_um2,3357.03
pme_4k,core_area_um2,98795.7
pme_4k,die_area_um2,100172
pme_4k,excepted_endpoints,966
pme_4k,exceptions,14
pme_4k,hold_slack_ns,0.004319
pme_4k,max_delays_ns,1.176
pme_4k,period_ns,1.176
pme_4k,power_mw,146.563
pme_4k,setup_slack_ns,0.036171
pme_4k,synth_cells,14612
pme_4k,timed_endpoints,37774
pme_4k,wire_length_um,492845
pme_eco,bench_access_rate_milli,2000
pme_eco,bench_page_copy_cycles,128
pme_eco,bench_verdict_latency_cycles,6
pme_eco,bench_virus_end_ns,6404
pme_eco,bench_virus_start_ns,2876
pme_eco,cell_area_um2,3208.12
pme_eco,core_area_um2,70433.1
pme_eco,die_area_um2,71590.3
pme_eco,excepted_endpoints,966
pme_eco,exceptions,14
pme_eco,hold_slack_ns,0.004244
pme_eco,max_delays_ns,1.176
pme_eco,period_ns,1.176
pme_eco,power_mw,171.358
pme_eco,setup_slack_ns,0.131102
pme_eco,synth_cells,14604
pme_eco,timed_endpoints,37750
pme_eco,wire_length_um,432518
pme_lp,bench_access_rate_milli,2000
pme_lp,bench_page_copy_cycles,128
pme_lp,bench_verdict_latency_cycles,6
pme_lp,bench_virus_end_ns,6404
pme_lp,bench_virus_start_ns,2876
pme_lp,cell_area_um2,3282.5
pme_lp,core_area_um2,70433.1
pme_lp,die_area_um2,71590.3
pme_lp,excepted_endpoints,966
pme_lp,exceptions,14
pme_lp,hold_slack_ns,0.010356
pme_lp,max_delays_ns,1.176
pme_lp,period_ns,1.176
pme_lp,power_mw,138.431
pme_lp,setup_slack_ns,0.088442
pme_lp,synth_cells,14599
pme_lp,timed_endpoints,37774
pme_lp,wire_length_um,436066
pme_slice,bench_access_rate_milli,2000
pme_slice,bench_page_copy_cycles,128
pme_slice,bench_verdict_latency_cycles,6
pme_slice,bench_virus_end_ns,6404
pme_slice,bench_virus_start_ns,2876
pme_slice,cell_area_um2,2755.78
pme_slice,core_area_um2,9939.65
pme_slice,die_area_um2,10169.2
pme_slice,excepted_endpoints,0
pme_slice,exceptions,8
pme_slice,hold_slack_ns,0.022619
pme_slice,period_ns,1.176
pme_slice,power_mw,26.7076
pme_slice,setup_slack_ns,0.125279
pme_slice,synth_cells,14734
pme_slice,timed_endpoints,22132
pme_slice,wire_length_um,108001
pme_slice_1ghz,bench_access_rate_milli,2000
pme_slice_1ghz,bench_page_copy_cycles,128
pme_slice_1ghz,bench_verdict_latency_cycles,6
pme_slice_1ghz,bench_virus_end_ns,5469
pme_slice_1ghz,bench_virus_start_ns,2469
pme_slice_1ghz,cell_area_um2,2772.24
pme_slice_1ghz,core_area_um2,9939.65
pme_slice_1ghz,die_area_um2,10169.2
pme_slice_1ghz,excepted_endpoints,0
pme_slice_1ghz,exceptions,8
pme_slice_1ghz,hold_slack_ns,0.020262
pme_slice_1ghz,period_ns,1
pme_slice_1ghz,power_mw,31.2719
pme_slice_1ghz,setup_slack_ns,0.065119
pme_slice_1ghz,synth_cells,14729
pme_slice_1ghz,timed_endpoints,22132
pme_slice_1ghz,wire_length_um,108099
pme_slice_4k,bench_access_rate_milli,2000
pme_slice_4k,bench_capacity_sample_missed,0
pme_slice_4k,bench_capacity_sample_pages,64
pme_slice_4k,bench_page_copy_cycles,128
pme_slice_4k,bench_verdict_latency_cycles,6
pme_slice_4k,bench_virus_end_ns,6404
pme_slice_4k,bench_virus_start_ns,2876
pme_slice_4k,cell_area_um2,2804.77
pme_slice_4k,core_area_um2,12102.1
pme_slice_4k,die_area_um2,15676.1
pme_slice_4k,excepted_endpoints,0
pme_slice_4k,exceptions,8
pme_slice_4k,hold_slack_ns,0.022051
pme_slice_4k,period_ns,1.176
pme_slice_4k,power_mw,23.6971
pme_slice_4k,setup_slack_ns,0.141104
pme_slice_4k,synth_cells,15079
pme_slice_4k,timed_endpoints,22900
pme_slice_4k,wire_length_um,124666
pme_slice_lp,bench_access_rate_milli,2000
pme_slice_lp,bench_page_copy_cycles,128
pme_slice_lp,bench_verdict_latency_cycles,6
pme_slice_lp,bench_virus_end_ns,6404
pme_slice_lp,bench_virus_start_ns,2876
pme_slice_lp,cell_area_um2,2772.74
pme_slice_lp,core_area_um2,9939.65
pme_slice_lp,die_area_um2,10169.2
pme_slice_lp,excepted_endpoints,0
pme_slice_lp,exceptions,8
pme_slice_lp,hold_slack_ns,0.025859
pme_slice_lp,period_ns,1.176
pme_slice_lp,power_mw,21.9565
pme_slice_lp,setup_slack_ns,0.091733
pme_slice_lp,synth_cells,14836
pme_slice_lp,timed_endpoints,22144
pme_slice_lp,wire_length_um,108889
