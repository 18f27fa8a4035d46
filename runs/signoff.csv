name,figure,value
merbabu_tf,bench_event_cycles,1403
merbabu_tf,bench_latency_cycles,82
merbabu_tf,bench_queued_latency_cycles,125
merbabu_tf,cell_area_um2,1.8884e+06
merbabu_tf,core_area_um2,4.63793e+06
merbabu_tf,die_area_um2,4.73372e+06
merbabu_tf,excepted_endpoints,6694
merbabu_tf,exceptions,10
merbabu_tf,hold_slack_ns,0.106614
merbabu_tf,max_delays_ns,69.999
merbabu_tf,period_ns,6.666
merbabu_tf,power_mw,67.4859
merbabu_tf,setup_slack_ns,0.052957
merbabu_tf,synth_cells,81307
merbabu_tf,timed_endpoints,75709
merbabu_tf,wire_length_um,7.6035e+06
merbabu_tf_strip,bench_event_cycles,1403
merbabu_tf_strip,bench_latency_cycles,82
merbabu_tf_strip,bench_queued_latency_cycles,125
merbabu_tf_strip,cell_area_um2,1.92439e+06
merbabu_tf_strip,core_area_um2,4.34806e+06
merbabu_tf_strip,die_area_um2,4.44163e+06
merbabu_tf_strip,excepted_endpoints,6694
merbabu_tf_strip,exceptions,10
merbabu_tf_strip,hold_slack_ns,0.107491
merbabu_tf_strip,max_delays_ns,69.999
merbabu_tf_strip,period_ns,6.666
merbabu_tf_strip,power_mw,67.2366
merbabu_tf_strip,setup_slack_ns,0.080211
merbabu_tf_strip,synth_cells,81307
merbabu_tf_strip,timed_endpoints,75709
merbabu_tf_strip,wire_length_um,7.51139e+06
