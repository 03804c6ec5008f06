name,figure,value
wqs_slice,bench_dequeue_latency_cycles,9
wqs_slice,bench_hot_queue_ops_per_cycle,1
wqs_slice,bench_ops_per_cycle,4
wqs_slice,bench_uniform_ops_per_cycle,3.28
wqs_slice,cell_area_um2,4169.82
wqs_slice,core_area_um2,14156.4
wqs_slice,die_area_um2,14706
wqs_slice,excepted_endpoints,0
wqs_slice,exceptions,1
wqs_slice,hold_slack_ns,0.008678
wqs_slice,period_ns,1.111
wqs_slice,power_mw,61.3531
wqs_slice,setup_slack_ns,0.084451
wqs_slice,synth_cells,25058
wqs_slice,timed_endpoints,26912
wqs_slice,wire_length_um,225206
wqs_slice-eco,bench_dequeue_latency_cycles,9
wqs_slice-eco,bench_hot_queue_ops_per_cycle,1
wqs_slice-eco,bench_ops_per_cycle,4
wqs_slice-eco,bench_uniform_ops_per_cycle,3.28
wqs_slice-eco,cell_area_um2,4242.23
wqs_slice-eco,core_area_um2,14156.4
wqs_slice-eco,die_area_um2,14706
wqs_slice-eco,excepted_endpoints,0
wqs_slice-eco,exceptions,1
wqs_slice-eco,hold_slack_ns,0.009325
wqs_slice-eco,period_ns,1.111
wqs_slice-eco,power_mw,61.7155
wqs_slice-eco,setup_slack_ns,0.021896
wqs_slice-eco,synth_cells,25128
wqs_slice-eco,timed_endpoints,26912
wqs_slice-eco,wire_length_um,237949
wqs_top,bench_dequeue_latency_cycles,9
wqs_top,bench_hot_queue_ops_per_cycle,1
wqs_top,bench_ops_per_cycle,4
wqs_top,bench_uniform_ops_per_cycle,3.28
wqs_top,cell_area_um2,5813.37
wqs_top,core_area_um2,78756.5
wqs_top,die_area_um2,79642.7
wqs_top,excepted_endpoints,0
wqs_top,exceptions,1
wqs_top,hold_slack_ns,0.009392
wqs_top,period_ns,1.111
wqs_top,power_mw,292.64
wqs_top,setup_slack_ns,0.042874
wqs_top,synth_cells,26300
wqs_top,timed_endpoints,50635
wqs_top,wire_length_um,335469
wqs_top-eco,bench_dequeue_latency_cycles,9
wqs_top-eco,bench_hot_queue_ops_per_cycle,1
wqs_top-eco,bench_ops_per_cycle,4
wqs_top-eco,bench_uniform_ops_per_cycle,3.28
wqs_top-eco,cell_area_um2,5813.37
wqs_top-eco,core_area_um2,78756.5
wqs_top-eco,die_area_um2,79642.7
wqs_top-eco,excepted_endpoints,0
wqs_top-eco,exceptions,1
wqs_top-eco,hold_slack_ns,0.009392
wqs_top-eco,period_ns,1.111
wqs_top-eco,power_mw,294.329
wqs_top-eco,setup_slack_ns,0.042874
wqs_top-eco,synth_cells,26300
wqs_top-eco,timed_endpoints,50635
wqs_top-eco,wire_length_um,335469
