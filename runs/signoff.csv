name,figure,value
divcomb,bench_cycles,118311
divcomb,bench_cycles_per_symbol,15.84
divcomb,bench_ready_to_beat_cycles,7
divcomb,cell_area_um2,545412
divcomb,core_area_um2,2.72202e+06
divcomb,die_area_um2,2.79811e+06
divcomb,excepted_endpoints,568
divcomb,exceptions,11
divcomb,hold_slack_ns,0.070825
divcomb,max_delays_ns,9.6
divcomb,period_ns,9.615
divcomb,power_mw,9.80053
divcomb,setup_slack_ns,1.47539
divcomb,synth_cells,25051
divcomb,timed_endpoints,22578
divcomb,wire_length_um,1.45277e+06
divcomb_b1,bench_cycles,118311
divcomb_b1,bench_cycles_per_symbol,15.84
divcomb_b1,bench_ready_to_beat_cycles,7
divcomb_b1,cell_area_um2,545412
divcomb_b1,core_area_um2,2.72202e+06
divcomb_b1,die_area_um2,2.79811e+06
divcomb_b1,excepted_endpoints,580
divcomb_b1,exceptions,11
divcomb_b1,hold_slack_ns,0.070797
divcomb_b1,max_delays_ns,9.6
divcomb_b1,period_ns,9.615
divcomb_b1,power_mw,9.80131
divcomb_b1,setup_slack_ns,1.47539
divcomb_b1,synth_cells,25071
divcomb_b1,timed_endpoints,22584
divcomb_b1,wire_length_um,1.45744e+06
divcomb_b2,bench_cycles,118311
divcomb_b2,bench_cycles_per_symbol,15.84
divcomb_b2,bench_ready_to_beat_cycles,7
divcomb_b2,cell_area_um2,545412
divcomb_b2,core_area_um2,2.72202e+06
divcomb_b2,die_area_um2,2.79811e+06
divcomb_b2,excepted_endpoints,592
divcomb_b2,exceptions,11
divcomb_b2,hold_slack_ns,0.070795
divcomb_b2,max_delays_ns,9.6
divcomb_b2,period_ns,9.615
divcomb_b2,power_mw,9.80207
divcomb_b2,setup_slack_ns,1.47539
divcomb_b2,synth_cells,25123
divcomb_b2,timed_endpoints,22590
divcomb_b2,wire_length_um,1.45984e+06
divcomb_compact,bench_cycles,118311
divcomb_compact,bench_cycles_per_symbol,15.84
divcomb_compact,bench_ready_to_beat_cycles,7
divcomb_compact,cell_area_um2,547965
divcomb_compact,core_area_um2,2.24113e+06
divcomb_compact,die_area_um2,2.31023e+06
divcomb_compact,excepted_endpoints,582
divcomb_compact,exceptions,11
divcomb_compact,hold_slack_ns,0.048963
divcomb_compact,max_delays_ns,9.6
divcomb_compact,period_ns,9.615
divcomb_compact,power_mw,9.88197
divcomb_compact,setup_slack_ns,1.52102
divcomb_compact,synth_cells,25071
divcomb_compact,timed_endpoints,22594
divcomb_compact,wire_length_um,1.41745e+06
divcomb_wide,bench_cycles,118311
divcomb_wide,bench_cycles_per_symbol,15.84
divcomb_wide,bench_ready_to_beat_cycles,7
divcomb_wide,cell_area_um2,557545
divcomb_wide,core_area_um2,2.63105e+06
divcomb_wide,die_area_um2,2.70588e+06
divcomb_wide,excepted_endpoints,592
divcomb_wide,exceptions,11
divcomb_wide,hold_slack_ns,0.074952
divcomb_wide,max_delays_ns,9.6
divcomb_wide,period_ns,9.615
divcomb_wide,power_mw,10.1063
divcomb_wide,setup_slack_ns,1.68373
divcomb_wide,synth_cells,25737
divcomb_wide,timed_endpoints,23289
divcomb_wide,wire_length_um,1.58014e+06
