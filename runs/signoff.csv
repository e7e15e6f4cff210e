name,figure,value
divcomb,bench_cycles,118311
divcomb,bench_cycles_per_symbol,15.84
divcomb,bench_ready_to_beat_cycles,7
divcomb,cell_area_um2,534459
divcomb,core_area_um2,2.72202e+06
divcomb,die_area_um2,2.79811e+06
divcomb,excepted_endpoints,526
divcomb,exceptions,11
divcomb,hold_slack_ns,0.079489
divcomb,max_delays_ns,9.6
divcomb,period_ns,9.615
divcomb,power_mw,15.2912
divcomb,setup_slack_ns,1.67868
divcomb,synth_cells,25647
divcomb,timed_endpoints,22438
divcomb,wire_length_um,1.43098e+06
divcomb_b1,bench_cycles,118311
divcomb_b1,bench_cycles_per_symbol,15.84
divcomb_b1,bench_ready_to_beat_cycles,7
divcomb_b1,cell_area_um2,534459
divcomb_b1,core_area_um2,2.72202e+06
divcomb_b1,die_area_um2,2.79811e+06
divcomb_b1,excepted_endpoints,538
divcomb_b1,exceptions,11
divcomb_b1,hold_slack_ns,0.079489
divcomb_b1,max_delays_ns,9.6
divcomb_b1,period_ns,9.615
divcomb_b1,power_mw,15.2917
divcomb_b1,setup_slack_ns,1.67868
divcomb_b1,synth_cells,25767
divcomb_b1,timed_endpoints,22444
divcomb_b1,wire_length_um,1.43592e+06
