name,figure,value
lusaka_crs,bench_cycles_per_cluster,7.98
lusaka_crs,cell_area_um2,12383.5
lusaka_crs,core_area_um2,68528.3
lusaka_crs,die_area_um2,70870.5
lusaka_crs,excepted_endpoints,2368
lusaka_crs,exceptions,16
lusaka_crs,hold_slack_ns,0.016317
lusaka_crs,max_delays_ns,23.528
lusaka_crs,period_ns,1.176
lusaka_crs,power_mw,92.5508
lusaka_crs,setup_slack_ns,0.060485
lusaka_crs,synth_cells,75154
lusaka_crs,timed_endpoints,54416
lusaka_crs,wire_length_um,965696
lusaka_crs_1g,bench_cycles_per_cluster,8.16
lusaka_crs_1g,cell_area_um2,12772
lusaka_crs_1g,core_area_um2,68528.3
lusaka_crs_1g,die_area_um2,70870.5
lusaka_crs_1g,excepted_endpoints,2368
lusaka_crs_1g,exceptions,16
lusaka_crs_1g,hold_slack_ns,0.018445
lusaka_crs_1g,max_delays_ns,23
lusaka_crs_1g,period_ns,1
lusaka_crs_1g,power_mw,109.526
lusaka_crs_1g,setup_slack_ns,0.048247
lusaka_crs_1g,synth_cells,75846
lusaka_crs_1g,timed_endpoints,56676
lusaka_crs_1g,wire_length_um,943564
lusaka_crs_1g_compact,bench_cycles_per_cluster,8.16
lusaka_crs_1g_compact,cell_area_um2,12088.4
lusaka_crs_1g_compact,core_area_um2,58301.3
lusaka_crs_1g_compact,die_area_um2,60466.2
lusaka_crs_1g_compact,excepted_endpoints,2500
lusaka_crs_1g_compact,exceptions,16
lusaka_crs_1g_compact,hold_slack_ns,0.011908
lusaka_crs_1g_compact,logic_power_mw,7.42009
lusaka_crs_1g_compact,max_delays_ns,23
lusaka_crs_1g_compact,period_ns,1
lusaka_crs_1g_compact,power_mw,99.0725
lusaka_crs_1g_compact,setup_slack_ns,0.037126
lusaka_crs_1g_compact,synth_cells,71205
lusaka_crs_1g_compact,timed_endpoints,57170
lusaka_crs_1g_compact,wire_length_um,957140
lusaka_crs_1g_lp,bench_cycles_per_cluster,8.16
lusaka_crs_1g_lp,cell_area_um2,12927.8
lusaka_crs_1g_lp,core_area_um2,68528.3
lusaka_crs_1g_lp,die_area_um2,70870.5
lusaka_crs_1g_lp,excepted_endpoints,2500
lusaka_crs_1g_lp,exceptions,16
lusaka_crs_1g_lp,hold_slack_ns,0.008625
lusaka_crs_1g_lp,logic_power_mw,7.58998
lusaka_crs_1g_lp,max_delays_ns,23
lusaka_crs_1g_lp,period_ns,1
lusaka_crs_1g_lp,power_mw,99.2534
lusaka_crs_1g_lp,setup_slack_ns,0.022538
lusaka_crs_1g_lp,synth_cells,71132
lusaka_crs_1g_lp,timed_endpoints,57106
lusaka_crs_1g_lp,wire_length_um,966584
lusaka_crs_1g_reset,bench_cycles_per_cluster,8.16
lusaka_crs_1g_reset,cell_area_um2,12772
lusaka_crs_1g_reset,core_area_um2,68528.3
lusaka_crs_1g_reset,die_area_um2,70870.5
lusaka_crs_1g_reset,excepted_endpoints,2368
lusaka_crs_1g_reset,exceptions,16
lusaka_crs_1g_reset,hold_slack_ns,0.018445
lusaka_crs_1g_reset,max_delays_ns,23
lusaka_crs_1g_reset,period_ns,1
lusaka_crs_1g_reset,power_mw,109.526
lusaka_crs_1g_reset,setup_slack_ns,0.048247
lusaka_crs_1g_reset,synth_cells,75945
lusaka_crs_1g_reset,timed_endpoints,56676
lusaka_crs_1g_reset,wire_length_um,943563
lusaka_crs_crossing,bench_cycles_per_cluster,7.98
lusaka_crs_crossing,cell_area_um2,12427.6
lusaka_crs_crossing,core_area_um2,68528.3
lusaka_crs_crossing,die_area_um2,70870.5
lusaka_crs_crossing,excepted_endpoints,2368
lusaka_crs_crossing,exceptions,16
lusaka_crs_crossing,hold_slack_ns,0.018198
lusaka_crs_crossing,max_delays_ns,23.528
lusaka_crs_crossing,period_ns,1.176
lusaka_crs_crossing,power_mw,92.727
lusaka_crs_crossing,setup_slack_ns,0.076627
lusaka_crs_crossing,synth_cells,74638
lusaka_crs_crossing,timed_endpoints,54416
lusaka_crs_crossing,wire_length_um,967337
lusaka_crs_eco,bench_cycles_per_cluster,7.98
lusaka_crs_eco,cell_area_um2,12427.7
lusaka_crs_eco,core_area_um2,68528.3
lusaka_crs_eco,die_area_um2,70870.5
lusaka_crs_eco,excepted_endpoints,2368
lusaka_crs_eco,exceptions,16
lusaka_crs_eco,hold_slack_ns,0.018198
lusaka_crs_eco,max_delays_ns,23.528
lusaka_crs_eco,period_ns,1.176
lusaka_crs_eco,power_mw,92.727
lusaka_crs_eco,setup_slack_ns,0.076627
lusaka_crs_eco,synth_cells,75154
lusaka_crs_eco,timed_endpoints,54416
lusaka_crs_eco,wire_length_um,967360
