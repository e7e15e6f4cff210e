name,figure,value
divcomb,bench_cycles,118311
divcomb,bench_cycles_per_symbol,15.84
divcomb,bench_ready_to_beat_cycles,7
divcomb,cell_area_um2,539653
divcomb,core_area_um2,2.72202e+06
divcomb,die_area_um2,2.79811e+06
divcomb,excepted_endpoints,568
divcomb,exceptions,11
divcomb,hold_slack_ns,0.073728
divcomb,max_delays_ns,9.6
divcomb,period_ns,9.615
divcomb,power_mw,9.8418
divcomb,setup_slack_ns,1.62942
divcomb,synth_cells,24775
divcomb,timed_endpoints,22559
divcomb,wire_length_um,1.44584e+06
divcomb_b1,bench_cycles,118311
divcomb_b1,bench_cycles_per_symbol,15.84
divcomb_b1,bench_ready_to_beat_cycles,7
divcomb_b1,cell_area_um2,539653
divcomb_b1,core_area_um2,2.72202e+06
divcomb_b1,die_area_um2,2.79811e+06
divcomb_b1,excepted_endpoints,580
divcomb_b1,exceptions,11
divcomb_b1,hold_slack_ns,0.073543
divcomb_b1,max_delays_ns,9.6
divcomb_b1,period_ns,9.615
divcomb_b1,power_mw,9.8426
divcomb_b1,setup_slack_ns,1.62942
divcomb_b1,synth_cells,24872
divcomb_b1,timed_endpoints,22565
divcomb_b1,wire_length_um,1.4501e+06
divcomb_b2,bench_cycles,118311
divcomb_b2,bench_cycles_per_symbol,15.84
divcomb_b2,bench_ready_to_beat_cycles,7
divcomb_b2,cell_area_um2,539653
divcomb_b2,core_area_um2,2.72202e+06
divcomb_b2,die_area_um2,2.79811e+06
divcomb_b2,excepted_endpoints,592
divcomb_b2,exceptions,11
divcomb_b2,hold_slack_ns,0.073193
divcomb_b2,max_delays_ns,9.6
divcomb_b2,period_ns,9.615
divcomb_b2,power_mw,9.84362
divcomb_b2,setup_slack_ns,1.62942
divcomb_b2,synth_cells,24849
divcomb_b2,timed_endpoints,22571
divcomb_b2,wire_length_um,1.45225e+06
divcomb_compact,bench_cycles,118311
divcomb_compact,bench_cycles_per_symbol,15.84
divcomb_compact,bench_ready_to_beat_cycles,7
divcomb_compact,cell_area_um2,537242
divcomb_compact,core_area_um2,2.24113e+06
divcomb_compact,die_area_um2,2.31023e+06
divcomb_compact,excepted_endpoints,580
divcomb_compact,exceptions,11
divcomb_compact,hold_slack_ns,0.069854
divcomb_compact,max_delays_ns,9.6
divcomb_compact,period_ns,9.615
divcomb_compact,power_mw,9.62719
divcomb_compact,setup_slack_ns,1.47952
divcomb_compact,synth_cells,24872
divcomb_compact,timed_endpoints,22574
divcomb_compact,wire_length_um,1.40676e+06
divcomb_wide,bench_cycles,118311
divcomb_wide,bench_cycles_per_symbol,15.84
divcomb_wide,bench_ready_to_beat_cycles,7
divcomb_wide,cell_area_um2,555903
divcomb_wide,core_area_um2,2.63105e+06
divcomb_wide,die_area_um2,2.70588e+06
divcomb_wide,excepted_endpoints,592
divcomb_wide,exceptions,11
divcomb_wide,hold_slack_ns,0.080125
divcomb_wide,max_delays_ns,9.6
divcomb_wide,period_ns,9.615
divcomb_wide,power_mw,10.0638
divcomb_wide,setup_slack_ns,1.54416
divcomb_wide,synth_cells,25152
divcomb_wide,timed_endpoints,23264
divcomb_wide,wire_length_um,1.55798e+06
