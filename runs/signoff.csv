name,figure,value
baranof_ltm,bench_full_from_ns,9068
baranof_ltm,bench_full_to_ns,10700
baranof_ltm,bench_idle_from_ns,49277
baranof_ltm,bench_idle_to_ns,50909
baranof_ltm,bench_pixel_latency_cycles,17
baranof_ltm,bench_pixels_per_kcycle,2000
baranof_ltm,bench_quarter_from_ns,30236
baranof_ltm,bench_quarter_to_ns,31868
baranof_ltm,bench_raw_latency_cycles,3
baranof_ltm,cell_area_um2,17475.5
baranof_ltm,core_area_um2,57062.5
baranof_ltm,die_area_um2,59269.8
baranof_ltm,excepted_endpoints,156
baranof_ltm,exceptions,8
baranof_ltm,hold_slack_ns,0.009598
baranof_ltm,max_delays_ns,5.68
baranof_ltm,period_ns,0.68
baranof_ltm,power_mw,64.0542
baranof_ltm,setup_slack_ns,0.015315
baranof_ltm,synth_cells,92437
baranof_ltm,timed_endpoints,123341
baranof_ltm,wire_length_um,776165
baranof_ltm_rev01,bench_full_from_ns,9068
baranof_ltm_rev01,bench_full_to_ns,10700
baranof_ltm_rev01,bench_idle_from_ns,49277
baranof_ltm_rev01,bench_idle_to_ns,50909
baranof_ltm_rev01,bench_pixel_latency_cycles,17
baranof_ltm_rev01,bench_pixels_per_kcycle,2000
baranof_ltm_rev01,bench_quarter_from_ns,30236
baranof_ltm_rev01,bench_quarter_to_ns,31868
baranof_ltm_rev01,bench_raw_latency_cycles,3
baranof_ltm_rev01,cell_area_um2,17475.5
baranof_ltm_rev01,core_area_um2,57062.5
baranof_ltm_rev01,die_area_um2,59269.8
baranof_ltm_rev01,excepted_endpoints,156
baranof_ltm_rev01,exceptions,8
baranof_ltm_rev01,hold_slack_ns,0.009598
baranof_ltm_rev01,max_delays_ns,5.68
baranof_ltm_rev01,period_ns,0.68
baranof_ltm_rev01,power_mw,64.0548
baranof_ltm_rev01,setup_slack_ns,0.015315
baranof_ltm_rev01,synth_cells,92984
baranof_ltm_rev01,timed_endpoints,123341
baranof_ltm_rev01,wire_length_um,776188
