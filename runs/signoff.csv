name,figure,value
euonymus_ftl,bench_conv_write_pages_per_kcycle,500
euonymus_ftl,bench_cycles,29218
euonymus_ftl,bench_hit_latency_cycles,7
euonymus_ftl,bench_misses_in_flight_max,23
euonymus_ftl,bench_read_hit_pages_per_kcycle,1000
euonymus_ftl,bench_same_zone_append_pages_per_kcycle,1000
euonymus_ftl,bench_zone_latency_cycles,7
euonymus_ftl,bench_zone_pages_per_kcycle,1000
euonymus_ftl,cell_area_um2,7234.9
euonymus_ftl,core_area_um2,26155
euonymus_ftl,die_area_um2,26872.8
euonymus_ftl,excepted_endpoints,2634
euonymus_ftl,exceptions,9
euonymus_ftl,hold_slack_ns,0.007881
euonymus_ftl,max_delays_ns,3.15
euonymus_ftl,period_ns,1.25
euonymus_ftl,power_mw,49.5981
euonymus_ftl,setup_slack_ns,0.147658
euonymus_ftl,synth_cells,33610
euonymus_ftl,timed_endpoints,45578
euonymus_ftl,wire_length_um,500181
euonymus_ftl_832,bench_conv_write_pages_per_kcycle,500
euonymus_ftl_832,bench_cycles,29152
euonymus_ftl_832,bench_hit_latency_cycles,7
euonymus_ftl_832,bench_misses_in_flight_max,23
euonymus_ftl_832,bench_read_hit_pages_per_kcycle,1000
euonymus_ftl_832,bench_same_zone_append_pages_per_kcycle,1000
euonymus_ftl_832,bench_zone_latency_cycles,7
euonymus_ftl_832,bench_zone_pages_per_kcycle,1000
euonymus_ftl_832,cell_area_um2,7235
euonymus_ftl_832,core_area_um2,26155
euonymus_ftl_832,die_area_um2,26872.8
euonymus_ftl_832,excepted_endpoints,2634
euonymus_ftl_832,exceptions,9
euonymus_ftl_832,hold_slack_ns,0.007881
euonymus_ftl_832,max_delays_ns,3.15
euonymus_ftl_832,period_ns,1.2019
euonymus_ftl_832,power_mw,50.7619
euonymus_ftl_832,setup_slack_ns,0.103535
euonymus_ftl_832,synth_cells,33610
euonymus_ftl_832,timed_endpoints,45578
euonymus_ftl_832,wire_length_um,500185
euonymus_ftl_832_f1,bench_conv_write_pages_per_kcycle,500
euonymus_ftl_832_f1,bench_cycles,29181
euonymus_ftl_832_f1,bench_hit_latency_cycles,7
euonymus_ftl_832_f1,bench_misses_in_flight_max,23
euonymus_ftl_832_f1,bench_read_hit_pages_per_kcycle,1000
euonymus_ftl_832_f1,bench_same_zone_append_pages_per_kcycle,1000
euonymus_ftl_832_f1,bench_zone_latency_cycles,7
euonymus_ftl_832_f1,bench_zone_pages_per_kcycle,1000
euonymus_ftl_832_f1,cell_area_um2,7266.45
euonymus_ftl_832_f1,core_area_um2,26155
euonymus_ftl_832_f1,die_area_um2,26872.8
euonymus_ftl_832_f1,excepted_endpoints,2638
euonymus_ftl_832_f1,exceptions,9
euonymus_ftl_832_f1,hold_slack_ns,0.007881
euonymus_ftl_832_f1,max_delays_ns,3.15
euonymus_ftl_832_f1,period_ns,1.2019
euonymus_ftl_832_f1,power_mw,50.7745
euonymus_ftl_832_f1,setup_slack_ns,0.115177
euonymus_ftl_832_f1,synth_cells,33431
euonymus_ftl_832_f1,timed_endpoints,45582
euonymus_ftl_832_f1,wire_length_um,508602
euonymus_ftl_832_f1_spares,bench_conv_write_pages_per_kcycle,500
euonymus_ftl_832_f1_spares,bench_cycles,29181
euonymus_ftl_832_f1_spares,bench_hit_latency_cycles,7
euonymus_ftl_832_f1_spares,bench_misses_in_flight_max,23
euonymus_ftl_832_f1_spares,bench_read_hit_pages_per_kcycle,1000
euonymus_ftl_832_f1_spares,bench_same_zone_append_pages_per_kcycle,1000
euonymus_ftl_832_f1_spares,bench_zone_latency_cycles,7
euonymus_ftl_832_f1_spares,bench_zone_pages_per_kcycle,1000
euonymus_ftl_832_f1_spares,cell_area_um2,7364.43
euonymus_ftl_832_f1_spares,core_area_um2,26155
euonymus_ftl_832_f1_spares,die_area_um2,26872.8
euonymus_ftl_832_f1_spares,excepted_endpoints,2638
euonymus_ftl_832_f1_spares,exceptions,9
euonymus_ftl_832_f1_spares,hold_slack_ns,0.007881
euonymus_ftl_832_f1_spares,max_delays_ns,3.15
euonymus_ftl_832_f1_spares,period_ns,1.2019
euonymus_ftl_832_f1_spares,power_mw,50.7758
euonymus_ftl_832_f1_spares,setup_slack_ns,0.115717
euonymus_ftl_832_f1_spares,synth_cells,33431
euonymus_ftl_832_f1_spares,timed_endpoints,45582
euonymus_ftl_832_f1_spares,wire_length_um,509102
euonymus_ftl_832_f2,bench_conv_write_pages_per_kcycle,500
euonymus_ftl_832_f2,bench_cycles,29181
euonymus_ftl_832_f2,bench_hit_latency_cycles,7
euonymus_ftl_832_f2,bench_misses_in_flight_max,23
euonymus_ftl_832_f2,bench_read_hit_pages_per_kcycle,1000
euonymus_ftl_832_f2,bench_same_zone_append_pages_per_kcycle,1000
euonymus_ftl_832_f2,bench_zone_latency_cycles,7
euonymus_ftl_832_f2,bench_zone_pages_per_kcycle,1000
euonymus_ftl_832_f2,cell_area_um2,7364.43
euonymus_ftl_832_f2,core_area_um2,26155
euonymus_ftl_832_f2,die_area_um2,26872.8
euonymus_ftl_832_f2,excepted_endpoints,2638
euonymus_ftl_832_f2,exceptions,9
euonymus_ftl_832_f2,hold_slack_ns,0.007881
euonymus_ftl_832_f2,max_delays_ns,3.15
euonymus_ftl_832_f2,period_ns,1.2019
euonymus_ftl_832_f2,power_mw,50.7765
euonymus_ftl_832_f2,setup_slack_ns,0.114779
euonymus_ftl_832_f2,synth_cells,33357
euonymus_ftl_832_f2,timed_endpoints,45582
euonymus_ftl_832_f2,wire_length_um,509149
euonymus_ftl_832_lp,bench_conv_write_pages_per_kcycle,500
euonymus_ftl_832_lp,bench_cycles,29181
euonymus_ftl_832_lp,bench_hit_latency_cycles,7
euonymus_ftl_832_lp,bench_misses_in_flight_max,23
euonymus_ftl_832_lp,bench_read_hit_pages_per_kcycle,1000
euonymus_ftl_832_lp,bench_same_zone_append_pages_per_kcycle,1000
euonymus_ftl_832_lp,bench_zone_latency_cycles,7
euonymus_ftl_832_lp,bench_zone_pages_per_kcycle,1000
euonymus_ftl_832_lp,cell_area_um2,7270.56
euonymus_ftl_832_lp,core_area_um2,26155
euonymus_ftl_832_lp,die_area_um2,26872.8
euonymus_ftl_832_lp,excepted_endpoints,2666
euonymus_ftl_832_lp,exceptions,9
euonymus_ftl_832_lp,hold_slack_ns,0.009233
euonymus_ftl_832_lp,max_delays_ns,3.15
euonymus_ftl_832_lp,period_ns,1.2019
euonymus_ftl_832_lp,power_mw,36.8762
euonymus_ftl_832_lp,setup_slack_ns,0.104937
euonymus_ftl_832_lp,synth_cells,33207
euonymus_ftl_832_lp,timed_endpoints,45614
euonymus_ftl_832_lp,wire_length_um,506161
euonymus_ftl_832_lp_f3,bench_conv_write_pages_per_kcycle,500
euonymus_ftl_832_lp_f3,bench_cycles,29181
euonymus_ftl_832_lp_f3,bench_hit_latency_cycles,7
euonymus_ftl_832_lp_f3,bench_misses_in_flight_max,23
euonymus_ftl_832_lp_f3,bench_read_hit_pages_per_kcycle,1000
euonymus_ftl_832_lp_f3,bench_same_zone_append_pages_per_kcycle,1000
euonymus_ftl_832_lp_f3,bench_zone_latency_cycles,7
euonymus_ftl_832_lp_f3,bench_zone_pages_per_kcycle,1000
euonymus_ftl_832_lp_f3,cell_area_um2,7270.56
euonymus_ftl_832_lp_f3,core_area_um2,26155
euonymus_ftl_832_lp_f3,die_area_um2,26872.8
euonymus_ftl_832_lp_f3,excepted_endpoints,2666
euonymus_ftl_832_lp_f3,exceptions,9
euonymus_ftl_832_lp_f3,hold_slack_ns,0.009233
euonymus_ftl_832_lp_f3,max_delays_ns,3.15
euonymus_ftl_832_lp_f3,period_ns,1.2019
euonymus_ftl_832_lp_f3,power_mw,36.8801
euonymus_ftl_832_lp_f3,setup_slack_ns,0.104937
euonymus_ftl_832_lp_f3,synth_cells,33160
euonymus_ftl_832_lp_f3,timed_endpoints,45614
euonymus_ftl_832_lp_f3,wire_length_um,506239
euonymus_ftl_938,bench_conv_write_pages_per_kcycle,500
euonymus_ftl_938,bench_cycles,29501
euonymus_ftl_938,bench_hit_latency_cycles,7
euonymus_ftl_938,bench_misses_in_flight_max,23
euonymus_ftl_938,bench_read_hit_pages_per_kcycle,1000
euonymus_ftl_938,bench_same_zone_append_pages_per_kcycle,1000
euonymus_ftl_938,bench_zone_latency_cycles,7
euonymus_ftl_938,bench_zone_pages_per_kcycle,1000
euonymus_ftl_938,cell_area_um2,7341.15
euonymus_ftl_938,core_area_um2,26155
euonymus_ftl_938,die_area_um2,26872.8
euonymus_ftl_938,excepted_endpoints,2666
euonymus_ftl_938,exceptions,9
euonymus_ftl_938,hold_slack_ns,0.006732
euonymus_ftl_938,max_delays_ns,3.15
euonymus_ftl_938,period_ns,1.0666
euonymus_ftl_938,power_mw,39.14
euonymus_ftl_938,setup_slack_ns,0.086147
euonymus_ftl_938,synth_cells,33305
euonymus_ftl_938,timed_endpoints,45744
euonymus_ftl_938,wire_length_um,547304
