name,figure,value
merbabu_tf,bench_event_cycles,1403
merbabu_tf,bench_latency_cycles,82
merbabu_tf,bench_queued_latency_cycles,125
merbabu_tf,cell_area_um2,1.80845e+06
merbabu_tf,core_area_um2,4.59865e+06
merbabu_tf,die_area_um2,4.69404e+06
merbabu_tf,excepted_endpoints,7250
merbabu_tf,exceptions,10
merbabu_tf,hold_slack_ns,0.079681
merbabu_tf,max_delays_ns,69.999
merbabu_tf,period_ns,6.666
merbabu_tf,power_mw,27.6663
merbabu_tf,setup_slack_ns,0.152272
merbabu_tf,synth_cells,63964
merbabu_tf,timed_endpoints,76429
merbabu_tf,wire_length_um,6.98689e+06
merbabu_tf_strip,bench_event_cycles,1403
merbabu_tf_strip,bench_latency_cycles,82
merbabu_tf_strip,bench_queued_latency_cycles,125
merbabu_tf_strip,cell_area_um2,1.80786e+06
merbabu_tf_strip,core_area_um2,4.30999e+06
merbabu_tf_strip,die_area_um2,4.40317e+06
merbabu_tf_strip,excepted_endpoints,7250
merbabu_tf_strip,exceptions,10
merbabu_tf_strip,hold_slack_ns,0.077303
merbabu_tf_strip,max_delays_ns,69.999
merbabu_tf_strip,period_ns,6.666
merbabu_tf_strip,power_mw,28.2531
merbabu_tf_strip,setup_slack_ns,0.335844
merbabu_tf_strip,synth_cells,63964
merbabu_tf_strip,timed_endpoints,76429
merbabu_tf_strip,wire_length_um,6.99537e+06
