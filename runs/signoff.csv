name,figure,value
europa_tag,bench_cycles,6902
europa_tag,bench_lookups_per_kcycle,1000
europa_tag,bench_mbist_cycles,2564
europa_tag,bench_uncontended_hit_latency_cycles,7
europa_tag,cell_area_um2,7345.27
europa_tag,core_area_um2,43148.6
europa_tag,die_area_um2,44063.7
europa_tag,excepted_endpoints,1364
europa_tag,exceptions,11
europa_tag,hold_slack_ns,0.010441
europa_tag,max_delays_ns,1.111
europa_tag,period_ns,1.111
europa_tag,power_mw,100.512
europa_tag,setup_slack_ns,0.11125
europa_tag,synth_cells,41884
europa_tag,timed_endpoints,60918
europa_tag,wire_length_um,489743
europa_tag_1g,bench_cycles,6902
europa_tag_1g,bench_lookups_per_kcycle,1000
europa_tag_1g,bench_mbist_cycles,2564
europa_tag_1g,bench_uncontended_hit_latency_cycles,7
europa_tag_1g,cell_area_um2,7424.08
europa_tag_1g,core_area_um2,43148.6
europa_tag_1g,die_area_um2,44063.7
europa_tag_1g,excepted_endpoints,1364
europa_tag_1g,exceptions,11
europa_tag_1g,hold_slack_ns,0.011036
europa_tag_1g,max_delays_ns,1
europa_tag_1g,period_ns,1
europa_tag_1g,power_mw,111.718
europa_tag_1g,setup_slack_ns,0.079237
europa_tag_1g,synth_cells,42187
europa_tag_1g,timed_endpoints,60918
europa_tag_1g,wire_length_um,497069
europa_tag_1g_lp,bench_cycles,6902
europa_tag_1g_lp,bench_lookups_per_kcycle,1000
europa_tag_1g_lp,bench_mbist_cycles,2564
europa_tag_1g_lp,bench_uncontended_hit_latency_cycles,7
europa_tag_1g_lp,cell_area_um2,7237.88
europa_tag_1g_lp,core_area_um2,43148.6
europa_tag_1g_lp,die_area_um2,44063.7
europa_tag_1g_lp,excepted_endpoints,1364
europa_tag_1g_lp,exceptions,11
europa_tag_1g_lp,hold_slack_ns,0.011079
europa_tag_1g_lp,max_delays_ns,1
europa_tag_1g_lp,period_ns,1
europa_tag_1g_lp,power_mw,74.5527
europa_tag_1g_lp,setup_slack_ns,0.05573
europa_tag_1g_lp,synth_cells,40842
europa_tag_1g_lp,timed_endpoints,60822
europa_tag_1g_lp,wire_length_um,486745
europa_tag_1g_lp_compact,bench_cycles,6902
europa_tag_1g_lp_compact,bench_lookups_per_kcycle,1000
europa_tag_1g_lp_compact,bench_mbist_cycles,2564
europa_tag_1g_lp_compact,bench_uncontended_hit_latency_cycles,7
europa_tag_1g_lp_compact,cell_area_um2,7352.88
europa_tag_1g_lp_compact,core_area_um2,37887.5
europa_tag_1g_lp_compact,die_area_um2,38745.2
europa_tag_1g_lp_compact,die_aspect_ratio,1.40065
europa_tag_1g_lp_compact,excepted_endpoints,1364
europa_tag_1g_lp_compact,exceptions,11
europa_tag_1g_lp_compact,hold_slack_ns,0.010936
europa_tag_1g_lp_compact,max_delays_ns,1
europa_tag_1g_lp_compact,period_ns,1
europa_tag_1g_lp_compact,power_mw,75.0376
europa_tag_1g_lp_compact,setup_slack_ns,0.054791
europa_tag_1g_lp_compact,synth_cells,40842
europa_tag_1g_lp_compact,timed_endpoints,60822
europa_tag_1g_lp_compact,wire_length_um,511239
europa_tag_fill_order,bench_cycles,6902
europa_tag_fill_order,bench_lookups_per_kcycle,1000
europa_tag_fill_order,bench_mbist_cycles,2564
europa_tag_fill_order,bench_uncontended_hit_latency_cycles,7
europa_tag_fill_order,cell_area_um2,7271.38
europa_tag_fill_order,core_area_um2,43148.6
europa_tag_fill_order,die_area_um2,44063.7
europa_tag_fill_order,excepted_endpoints,1360
europa_tag_fill_order,exceptions,11
europa_tag_fill_order,hold_slack_ns,0.011069
europa_tag_fill_order,max_delays_ns,1.111
europa_tag_fill_order,period_ns,1.111
europa_tag_fill_order,power_mw,100.358
europa_tag_fill_order,setup_slack_ns,0.140683
europa_tag_fill_order,synth_cells,41663
europa_tag_fill_order,timed_endpoints,60896
europa_tag_fill_order,wire_length_um,489714
