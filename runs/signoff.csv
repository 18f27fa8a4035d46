name,figure,value
merbabu_tf,bench_event_cycles,1403
merbabu_tf,bench_latency_cycles,82
merbabu_tf,bench_masked_event_cycles,1418
merbabu_tf,bench_masked_latency_cycles,82
merbabu_tf,bench_masked_queued_latency_cycles,125
merbabu_tf,bench_queued_latency_cycles,125
merbabu_tf,cell_area_um2,1.80919e+06
merbabu_tf,core_area_um2,4.53965e+06
merbabu_tf,die_area_um2,4.63442e+06
merbabu_tf,excepted_endpoints,7286
merbabu_tf,exceptions,10
merbabu_tf,hold_slack_ns,0.081542
merbabu_tf,max_delays_ns,69.999
merbabu_tf,period_ns,6.666
merbabu_tf,power_mw,30.9333
merbabu_tf,setup_slack_ns,0.545809
merbabu_tf,synth_cells,64051
merbabu_tf,timed_endpoints,76691
merbabu_tf,wire_length_um,7.1908e+06
merbabu_tf_eco1,bench_event_cycles,1403
merbabu_tf_eco1,bench_latency_cycles,82
merbabu_tf_eco1,bench_masked_event_cycles,1418
merbabu_tf_eco1,bench_masked_latency_cycles,82
merbabu_tf_eco1,bench_masked_queued_latency_cycles,125
merbabu_tf_eco1,bench_queued_latency_cycles,125
merbabu_tf_eco1,cell_area_um2,1.78407e+06
merbabu_tf_eco1,core_area_um2,4.53965e+06
merbabu_tf_eco1,die_area_um2,4.63442e+06
merbabu_tf_eco1,excepted_endpoints,7306
merbabu_tf_eco1,exceptions,10
merbabu_tf_eco1,hold_slack_ns,0.051439
merbabu_tf_eco1,max_delays_ns,69.999
merbabu_tf_eco1,period_ns,6.666
merbabu_tf_eco1,power_mw,29.2305
merbabu_tf_eco1,setup_slack_ns,0.488798
merbabu_tf_eco1,synth_cells,64051
merbabu_tf_eco1,timed_endpoints,76679
merbabu_tf_eco1,wire_length_um,7.04834e+06
merbabu_tf_eco2,bench_event_cycles,1403
merbabu_tf_eco2,bench_latency_cycles,82
merbabu_tf_eco2,bench_masked_event_cycles,1418
merbabu_tf_eco2,bench_masked_latency_cycles,82
merbabu_tf_eco2,bench_masked_queued_latency_cycles,125
merbabu_tf_eco2,bench_queued_latency_cycles,125
merbabu_tf_eco2,bench_veto_event_cycles,1417
merbabu_tf_eco2,bench_veto_latency_cycles,75
merbabu_tf_eco2,bench_veto_queued_latency_cycles,125
merbabu_tf_eco2,cell_area_um2,1.80919e+06
merbabu_tf_eco2,core_area_um2,4.53965e+06
merbabu_tf_eco2,die_area_um2,4.63442e+06
merbabu_tf_eco2,excepted_endpoints,7292
merbabu_tf_eco2,exceptions,10
merbabu_tf_eco2,hold_slack_ns,0.081515
merbabu_tf_eco2,max_delays_ns,69.999
merbabu_tf_eco2,period_ns,6.666
merbabu_tf_eco2,power_mw,30.9411
merbabu_tf_eco2,setup_slack_ns,0.466621
merbabu_tf_eco2,synth_cells,64039
merbabu_tf_eco2,timed_endpoints,76705
merbabu_tf_eco2,wire_length_um,7.20036e+06
merbabu_tf_strip,bench_event_cycles,1403
merbabu_tf_strip,bench_latency_cycles,82
merbabu_tf_strip,bench_masked_event_cycles,1418
merbabu_tf_strip,bench_masked_latency_cycles,82
merbabu_tf_strip,bench_masked_queued_latency_cycles,125
merbabu_tf_strip,bench_queued_latency_cycles,125
merbabu_tf_strip,cell_area_um2,1.80356e+06
merbabu_tf_strip,core_area_um2,4.26272e+06
merbabu_tf_strip,die_area_um2,4.35536e+06
merbabu_tf_strip,excepted_endpoints,7288
merbabu_tf_strip,exceptions,10
merbabu_tf_strip,hold_slack_ns,0.030933
merbabu_tf_strip,max_delays_ns,69.999
merbabu_tf_strip,period_ns,6.666
merbabu_tf_strip,power_mw,29.4772
merbabu_tf_strip,setup_slack_ns,0.265826
merbabu_tf_strip,synth_cells,64051
merbabu_tf_strip,timed_endpoints,76707
merbabu_tf_strip,wire_length_um,6.94577e+06
merbabu_tf_strip_eco1,bench_event_cycles,1403
merbabu_tf_strip_eco1,bench_latency_cycles,82
merbabu_tf_strip_eco1,bench_masked_event_cycles,1418
merbabu_tf_strip_eco1,bench_masked_latency_cycles,82
merbabu_tf_strip_eco1,bench_masked_queued_latency_cycles,125
merbabu_tf_strip_eco1,bench_queued_latency_cycles,125
merbabu_tf_strip_eco1,cell_area_um2,1.7864e+06
merbabu_tf_strip_eco1,core_area_um2,4.26272e+06
merbabu_tf_strip_eco1,die_area_um2,4.35536e+06
merbabu_tf_strip_eco1,excepted_endpoints,7332
merbabu_tf_strip_eco1,exceptions,10
merbabu_tf_strip_eco1,hold_slack_ns,0.076402
merbabu_tf_strip_eco1,max_delays_ns,69.999
merbabu_tf_strip_eco1,period_ns,6.666
merbabu_tf_strip_eco1,power_mw,29.462
merbabu_tf_strip_eco1,setup_slack_ns,0.225554
merbabu_tf_strip_eco1,synth_cells,64051
merbabu_tf_strip_eco1,timed_endpoints,76675
merbabu_tf_strip_eco1,wire_length_um,7.13564e+06
merbabu_tf_strip_eco2,bench_event_cycles,1403
merbabu_tf_strip_eco2,bench_latency_cycles,82
merbabu_tf_strip_eco2,bench_masked_event_cycles,1418
merbabu_tf_strip_eco2,bench_masked_latency_cycles,82
merbabu_tf_strip_eco2,bench_masked_queued_latency_cycles,125
merbabu_tf_strip_eco2,bench_queued_latency_cycles,125
merbabu_tf_strip_eco2,bench_veto_event_cycles,1417
merbabu_tf_strip_eco2,bench_veto_latency_cycles,75
merbabu_tf_strip_eco2,bench_veto_queued_latency_cycles,125
merbabu_tf_strip_eco2,cell_area_um2,1.80356e+06
merbabu_tf_strip_eco2,core_area_um2,4.26272e+06
merbabu_tf_strip_eco2,die_area_um2,4.35536e+06
merbabu_tf_strip_eco2,excepted_endpoints,7294
merbabu_tf_strip_eco2,exceptions,10
merbabu_tf_strip_eco2,hold_slack_ns,0.030956
merbabu_tf_strip_eco2,max_delays_ns,69.999
merbabu_tf_strip_eco2,period_ns,6.666
merbabu_tf_strip_eco2,power_mw,29.4891
merbabu_tf_strip_eco2,setup_slack_ns,0.235836
merbabu_tf_strip_eco2,synth_cells,64039
merbabu_tf_strip_eco2,timed_endpoints,76721
merbabu_tf_strip_eco2,wire_length_um,6.9581e+06
