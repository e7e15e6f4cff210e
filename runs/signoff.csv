name,figure,value
divcomb,bench_cycles,118311
divcomb,bench_cycles_per_symbol,15.84
divcomb,bench_ready_to_beat_cycles,7
divcomb,cell_area_um2,544605
divcomb,core_area_um2,2.72202e+06
divcomb,die_area_um2,2.79811e+06
divcomb,excepted_endpoints,568
divcomb,exceptions,11
divcomb,hold_slack_ns,0.054325
divcomb,max_delays_ns,9.6
divcomb,period_ns,9.615
divcomb,power_mw,9.78319
divcomb,setup_slack_ns,1.40981
divcomb,synth_cells,25061
divcomb,timed_endpoints,22584
divcomb,wire_length_um,1.45975e+06
divcomb_b1,bench_cycles,118311
divcomb_b1,bench_cycles_per_symbol,15.84
divcomb_b1,bench_ready_to_beat_cycles,7
divcomb_b1,cell_area_um2,544605
divcomb_b1,core_area_um2,2.72202e+06
divcomb_b1,die_area_um2,2.79811e+06
divcomb_b1,excepted_endpoints,580
divcomb_b1,exceptions,11
divcomb_b1,hold_slack_ns,0.053507
divcomb_b1,max_delays_ns,9.6
divcomb_b1,period_ns,9.615
divcomb_b1,power_mw,9.78377
divcomb_b1,setup_slack_ns,1.40931
divcomb_b1,synth_cells,25130
divcomb_b1,timed_endpoints,22590
divcomb_b1,wire_length_um,1.46556e+06
divcomb_b2,bench_cycles,118311
divcomb_b2,bench_cycles_per_symbol,15.84
divcomb_b2,bench_ready_to_beat_cycles,7
divcomb_b2,cell_area_um2,544605
divcomb_b2,core_area_um2,2.72202e+06
divcomb_b2,die_area_um2,2.79811e+06
divcomb_b2,excepted_endpoints,592
divcomb_b2,exceptions,11
divcomb_b2,hold_slack_ns,0.053877
divcomb_b2,max_delays_ns,9.6
divcomb_b2,period_ns,9.615
divcomb_b2,power_mw,9.78442
divcomb_b2,setup_slack_ns,1.40907
divcomb_b2,synth_cells,25152
divcomb_b2,timed_endpoints,22596
divcomb_b2,wire_length_um,1.46897e+06
divcomb_compact,bench_cycles,118311
divcomb_compact,bench_cycles_per_symbol,15.84
divcomb_compact,bench_ready_to_beat_cycles,7
divcomb_compact,cell_area_um2,548949
divcomb_compact,core_area_um2,2.24113e+06
divcomb_compact,die_area_um2,2.31023e+06
divcomb_compact,excepted_endpoints,582
divcomb_compact,exceptions,11
divcomb_compact,hold_slack_ns,0.069168
divcomb_compact,max_delays_ns,9.6
divcomb_compact,period_ns,9.615
divcomb_compact,power_mw,9.75557
divcomb_compact,setup_slack_ns,1.61125
divcomb_compact,synth_cells,25130
divcomb_compact,timed_endpoints,22600
divcomb_compact,wire_length_um,1.43228e+06
divcomb_wide,bench_cycles,118311
divcomb_wide,bench_cycles_per_symbol,15.84
divcomb_wide,bench_ready_to_beat_cycles,7
divcomb_wide,cell_area_um2,559721
divcomb_wide,core_area_um2,2.63105e+06
divcomb_wide,die_area_um2,2.70588e+06
divcomb_wide,excepted_endpoints,592
divcomb_wide,exceptions,11
divcomb_wide,hold_slack_ns,0.067604
divcomb_wide,max_delays_ns,9.6
divcomb_wide,period_ns,9.615
divcomb_wide,power_mw,10.0755
divcomb_wide,setup_slack_ns,1.62451
divcomb_wide,synth_cells,25920
divcomb_wide,timed_endpoints,23289
divcomb_wide,wire_length_um,1.53687e+06
