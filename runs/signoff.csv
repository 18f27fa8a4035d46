name,figure,value
merbabu_tf,bench_event_cycles,1403
merbabu_tf,bench_latency_cycles,82
merbabu_tf,bench_queued_latency_cycles,125
merbabu_tf,cell_area_um2,1.87934e+06
merbabu_tf,core_area_um2,4.71867e+06
merbabu_tf,die_area_um2,4.81528e+06
merbabu_tf,excepted_endpoints,6694
merbabu_tf,exceptions,10
merbabu_tf,hold_slack_ns,0.0553
merbabu_tf,max_delays_ns,69.999
merbabu_tf,period_ns,6.666
merbabu_tf,power_mw,67.8581
merbabu_tf,setup_slack_ns,0.055299
merbabu_tf,synth_cells,81307
merbabu_tf,timed_endpoints,75709
merbabu_tf,wire_length_um,7.65279e+06
merbabu_tf_strip,bench_event_cycles,1403
merbabu_tf_strip,bench_latency_cycles,82
merbabu_tf_strip,bench_queued_latency_cycles,125
merbabu_tf_strip,cell_area_um2,1.86714e+06
merbabu_tf_strip,core_area_um2,4.42627e+06
merbabu_tf_strip,die_area_um2,4.52068e+06
merbabu_tf_strip,excepted_endpoints,6694
merbabu_tf_strip,exceptions,10
merbabu_tf_strip,hold_slack_ns,0.046431
merbabu_tf_strip,max_delays_ns,69.999
merbabu_tf_strip,period_ns,6.666
merbabu_tf_strip,power_mw,67.8451
merbabu_tf_strip,setup_slack_ns,0.122192
merbabu_tf_strip,synth_cells,81307
merbabu_tf_strip,timed_endpoints,75709
merbabu_tf_strip,wire_length_um,7.79776e+06
