name,figure,value
jwaneng_tlw,bench_hit_cycles_per_kprim,1000
jwaneng_tlw,bench_miss_cycles_per_kprim,2000
jwaneng_tlw,bench_miss_heavy_cycles_per_kprim,2000
jwaneng_tlw,cell_area_um2,8648.35
jwaneng_tlw,cell_power_mw,13.9799
jwaneng_tlw,core_area_um2,25304.9
jwaneng_tlw,die_area_um2,25999.6
jwaneng_tlw,excepted_endpoints,664
jwaneng_tlw,exceptions,20
jwaneng_tlw,hold_slack_ns,0.01433
jwaneng_tlw,max_delays_ns,11.889
jwaneng_tlw,period_ns,0.889
jwaneng_tlw,power_mw,77.1037
jwaneng_tlw,setup_slack_ns,0.040933
jwaneng_tlw,std_cell_power_mw,13.9799
jwaneng_tlw,synth_cells,37992
jwaneng_tlw,timed_endpoints,54247
jwaneng_tlw,wire_length_um,441097
jwaneng_tlw_1250,bench_hit_cycles_per_kprim,1000
jwaneng_tlw_1250,bench_miss_cycles_per_kprim,2000
jwaneng_tlw_1250,bench_miss_heavy_cycles_per_kprim,2000
jwaneng_tlw_1250,cell_area_um2,8648.35
jwaneng_tlw_1250,cell_power_mw,15.167
jwaneng_tlw_1250,core_area_um2,25304.9
jwaneng_tlw_1250,die_area_um2,25999.6
jwaneng_tlw_1250,excepted_endpoints,664
jwaneng_tlw_1250,exceptions,20
jwaneng_tlw_1250,hold_slack_ns,0.01433
jwaneng_tlw_1250,max_delays_ns,11.8
jwaneng_tlw_1250,period_ns,0.8
jwaneng_tlw_1250,power_mw,82.3407
jwaneng_tlw_1250,setup_slack_ns,0.026142
jwaneng_tlw_1250,std_cell_power_mw,15.167
jwaneng_tlw_1250,synth_cells,37992
jwaneng_tlw_1250,timed_endpoints,54247
jwaneng_tlw_1250,wire_length_um,441097
jwaneng_tlw_eco1,bench_hit_cycles_per_kprim,1000
jwaneng_tlw_eco1,bench_miss_cycles_per_kprim,2000
jwaneng_tlw_eco1,bench_miss_heavy_cycles_per_kprim,2000
jwaneng_tlw_eco1,cell_area_um2,9101.04
jwaneng_tlw_eco1,core_area_um2,25304.9
jwaneng_tlw_eco1,die_area_um2,25999.6
jwaneng_tlw_eco1,excepted_endpoints,648
jwaneng_tlw_eco1,exceptions,20
jwaneng_tlw_eco1,hold_slack_ns,0.009995
jwaneng_tlw_eco1,max_delays_ns,11.889
jwaneng_tlw_eco1,period_ns,0.889
jwaneng_tlw_eco1,power_mw,83.2219
jwaneng_tlw_eco1,setup_slack_ns,0.032737
jwaneng_tlw_eco1,synth_cells,43637
jwaneng_tlw_eco1,timed_endpoints,53227
jwaneng_tlw_eco1,wire_length_um,428843
jwaneng_tlw_eco1_1250,bench_hit_cycles_per_kprim,1000
jwaneng_tlw_eco1_1250,bench_miss_cycles_per_kprim,2000
jwaneng_tlw_eco1_1250,bench_miss_heavy_cycles_per_kprim,2000
jwaneng_tlw_eco1_1250,cell_area_um2,9101.04
jwaneng_tlw_eco1_1250,core_area_um2,25304.9
jwaneng_tlw_eco1_1250,die_area_um2,25999.6
jwaneng_tlw_eco1_1250,excepted_endpoints,648
jwaneng_tlw_eco1_1250,exceptions,20
jwaneng_tlw_eco1_1250,hold_slack_ns,0.009995
jwaneng_tlw_eco1_1250,max_delays_ns,11.8
jwaneng_tlw_eco1_1250,period_ns,0.8
jwaneng_tlw_eco1_1250,power_mw,89.0901
jwaneng_tlw_eco1_1250,setup_slack_ns,0.019926
jwaneng_tlw_eco1_1250,synth_cells,43637
jwaneng_tlw_eco1_1250,timed_endpoints,53227
jwaneng_tlw_eco1_1250,wire_length_um,428843
