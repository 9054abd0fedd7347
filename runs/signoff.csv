name,figure,value
jwaneng_tlw,bench_hit_cycles_per_kprim,1000
jwaneng_tlw,bench_miss_cycles_per_kprim,2000
jwaneng_tlw,bench_miss_heavy_cycles_per_kprim,2000
jwaneng_tlw,cell_area_um2,8621.08
jwaneng_tlw,core_area_um2,25304.9
jwaneng_tlw,die_area_um2,25999.6
jwaneng_tlw,excepted_endpoints,648
jwaneng_tlw,exceptions,20
jwaneng_tlw,hold_slack_ns,0.013729
jwaneng_tlw,max_delays_ns,11.889
jwaneng_tlw,period_ns,0.889
jwaneng_tlw,power_mw,82.2374
jwaneng_tlw,setup_slack_ns,0.036314
jwaneng_tlw,synth_cells,42922
jwaneng_tlw,timed_endpoints,52933
jwaneng_tlw,wire_length_um,405487
