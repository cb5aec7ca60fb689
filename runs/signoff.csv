name,figure,value
europa_tag,bench_cycles,6856
europa_tag,bench_lookups_per_kcycle,1000
europa_tag,bench_mbist_cycles,2564
europa_tag,bench_uncontended_hit_latency_cycles,7
europa_tag,cell_area_um2,7271.38
europa_tag,core_area_um2,43148.6
europa_tag,die_area_um2,44063.7
europa_tag,excepted_endpoints,1360
europa_tag,exceptions,11
europa_tag,hold_slack_ns,0.011065
europa_tag,max_delays_ns,1.111
europa_tag,period_ns,1.111
europa_tag,power_mw,100.4
europa_tag,setup_slack_ns,0.140697
europa_tag,synth_cells,41659
europa_tag,timed_endpoints,60896
europa_tag,wire_length_um,489498
