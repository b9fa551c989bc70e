name,figure,value
kirriemuir_ec,bench_cancellation_depth_db,31.2
kirriemuir_ec,bench_latency_cycles,27
kirriemuir_ec,bench_sample_interval_cycles,28
kirriemuir_ec,cell_area_um2,1.04441e+06
kirriemuir_ec,core_area_um2,1.9621e+06
kirriemuir_ec,die_area_um2,2.34521e+06
kirriemuir_ec,excepted_endpoints,13372
kirriemuir_ec,exceptions,14
kirriemuir_ec,hold_slack_ns,0.087791
kirriemuir_ec,max_delays_ns,47.142
kirriemuir_ec,period_ns,7.142
kirriemuir_ec,power_mw,88.2404
kirriemuir_ec,setup_slack_ns,0.539183
kirriemuir_ec,synth_cells,61620
kirriemuir_ec,timed_endpoints,41020
kirriemuir_ec,wire_length_um,3.92126e+06
kirriemuir_ec_3lane,bench_cancellation_depth_db,30.8
kirriemuir_ec_3lane,bench_latency_cycles,27
kirriemuir_ec_3lane,bench_sample_interval_cycles,28
kirriemuir_ec_3lane,cell_area_um2,1.25938e+06
kirriemuir_ec_3lane,core_area_um2,2.38404e+06
kirriemuir_ec_3lane,die_area_um2,2.80459e+06
kirriemuir_ec_3lane,excepted_endpoints,15740
kirriemuir_ec_3lane,exceptions,14
kirriemuir_ec_3lane,hold_slack_ns,0.084146
kirriemuir_ec_3lane,max_delays_ns,47.142
kirriemuir_ec_3lane,period_ns,7.142
kirriemuir_ec_3lane,power_mw,108.88
kirriemuir_ec_3lane,setup_slack_ns,0.604014
kirriemuir_ec_3lane,synth_cells,75141
kirriemuir_ec_3lane,timed_endpoints,48464
kirriemuir_ec_3lane,wire_length_um,4.78383e+06
kirriemuir_ec_3lane_160,bench_cancellation_depth_db,30.8
kirriemuir_ec_3lane_160,bench_hold_depth_free_db,30.8
kirriemuir_ec_3lane_160,bench_hold_depth_held_db,31.1
kirriemuir_ec_3lane_160,bench_latency_cycles,27
kirriemuir_ec_3lane_160,bench_sample_interval_cycles,28
kirriemuir_ec_3lane_160,cell_area_um2,1.29271e+06
kirriemuir_ec_3lane_160,core_area_um2,2.38404e+06
kirriemuir_ec_3lane_160,die_area_um2,2.80459e+06
kirriemuir_ec_3lane_160,excepted_endpoints,15770
kirriemuir_ec_3lane_160,exceptions,14
kirriemuir_ec_3lane_160,hold_slack_ns,0.086349
kirriemuir_ec_3lane_160,max_delays_ns,46.25
kirriemuir_ec_3lane_160,period_ns,6.25
kirriemuir_ec_3lane_160,power_mw,101.844
kirriemuir_ec_3lane_160,setup_slack_ns,0.124944
kirriemuir_ec_3lane_160,synth_cells,68729
kirriemuir_ec_3lane_160,timed_endpoints,49182
kirriemuir_ec_3lane_160,wire_length_um,4.89794e+06
kirriemuir_ec_3lane_160_compact,bench_cancellation_depth_db,30.8
kirriemuir_ec_3lane_160_compact,bench_hold_depth_free_db,30.8
kirriemuir_ec_3lane_160_compact,bench_hold_depth_held_db,31.1
kirriemuir_ec_3lane_160_compact,bench_latency_cycles,27
kirriemuir_ec_3lane_160_compact,bench_sample_interval_cycles,28
kirriemuir_ec_3lane_160_compact,cell_area_um2,1.28505e+06
kirriemuir_ec_3lane_160_compact,core_area_um2,2.17601e+06
kirriemuir_ec_3lane_160_compact,die_area_um2,2.38295e+06
kirriemuir_ec_3lane_160_compact,excepted_endpoints,15770
kirriemuir_ec_3lane_160_compact,exceptions,14
kirriemuir_ec_3lane_160_compact,hold_slack_ns,0.075011
kirriemuir_ec_3lane_160_compact,max_delays_ns,46.25
kirriemuir_ec_3lane_160_compact,period_ns,6.25
kirriemuir_ec_3lane_160_compact,power_mw,101.836
kirriemuir_ec_3lane_160_compact,setup_slack_ns,0.20446
kirriemuir_ec_3lane_160_compact,synth_cells,68729
kirriemuir_ec_3lane_160_compact,timed_endpoints,49198
kirriemuir_ec_3lane_160_compact,wire_length_um,4.67892e+06
kirriemuir_ec_3lane_160_reset,bench_cancellation_depth_db,30.8
kirriemuir_ec_3lane_160_reset,bench_hold_depth_free_db,30.8
kirriemuir_ec_3lane_160_reset,bench_hold_depth_held_db,31.1
kirriemuir_ec_3lane_160_reset,bench_latency_cycles,27
kirriemuir_ec_3lane_160_reset,bench_sample_interval_cycles,28
kirriemuir_ec_3lane_160_reset,cell_area_um2,1.26029e+06
kirriemuir_ec_3lane_160_reset,core_area_um2,2.17601e+06
kirriemuir_ec_3lane_160_reset,die_area_um2,2.38295e+06
kirriemuir_ec_3lane_160_reset,excepted_endpoints,15791
kirriemuir_ec_3lane_160_reset,exceptions,15
kirriemuir_ec_3lane_160_reset,hold_slack_ns,0.080467
kirriemuir_ec_3lane_160_reset,max_delays_ns,46.25
kirriemuir_ec_3lane_160_reset,period_ns,6.25
kirriemuir_ec_3lane_160_reset,power_mw,99.4953
kirriemuir_ec_3lane_160_reset,setup_slack_ns,0.213007
kirriemuir_ec_3lane_160_reset,synth_cells,68906
kirriemuir_ec_3lane_160_reset,timed_endpoints,49217
kirriemuir_ec_3lane_160_reset,wire_length_um,4.55395e+06
kirriemuir_ec_3lane_hold,bench_cancellation_depth_db,30.8
kirriemuir_ec_3lane_hold,bench_hold_depth_free_db,30.8
kirriemuir_ec_3lane_hold,bench_hold_depth_held_db,31.1
kirriemuir_ec_3lane_hold,bench_latency_cycles,27
kirriemuir_ec_3lane_hold,bench_sample_interval_cycles,28
kirriemuir_ec_3lane_hold,cell_area_um2,1.30036e+06
kirriemuir_ec_3lane_hold,core_area_um2,2.38404e+06
kirriemuir_ec_3lane_hold,die_area_um2,2.80459e+06
kirriemuir_ec_3lane_hold,excepted_endpoints,15770
kirriemuir_ec_3lane_hold,exceptions,14
kirriemuir_ec_3lane_hold,hold_slack_ns,0.088514
kirriemuir_ec_3lane_hold,max_delays_ns,47.142
kirriemuir_ec_3lane_hold,period_ns,7.142
kirriemuir_ec_3lane_hold,power_mw,111.057
kirriemuir_ec_3lane_hold,setup_slack_ns,0.584754
kirriemuir_ec_3lane_hold,synth_cells,74584
kirriemuir_ec_3lane_hold,timed_endpoints,49006
kirriemuir_ec_3lane_hold,wire_length_um,4.85023e+06
kirriemuir_ec_3lane_power,bench_cancellation_depth_db,30.8
kirriemuir_ec_3lane_power,bench_hold_depth_free_db,30.8
kirriemuir_ec_3lane_power,bench_hold_depth_held_db,31.1
kirriemuir_ec_3lane_power,bench_latency_cycles,27
kirriemuir_ec_3lane_power,bench_sample_interval_cycles,28
kirriemuir_ec_3lane_power,cell_area_um2,1.26556e+06
kirriemuir_ec_3lane_power,core_area_um2,2.38404e+06
kirriemuir_ec_3lane_power,die_area_um2,2.80459e+06
kirriemuir_ec_3lane_power,excepted_endpoints,15770
kirriemuir_ec_3lane_power,exceptions,14
kirriemuir_ec_3lane_power,hold_slack_ns,0.088781
kirriemuir_ec_3lane_power,max_delays_ns,47.142
kirriemuir_ec_3lane_power,period_ns,7.142
kirriemuir_ec_3lane_power,power_mw,88.0996
kirriemuir_ec_3lane_power,setup_slack_ns,0.352721
kirriemuir_ec_3lane_power,synth_cells,67917
kirriemuir_ec_3lane_power,timed_endpoints,49182
kirriemuir_ec_3lane_power,wire_length_um,4.6083e+06
kirriemuir_ec_3lane_spares,bench_cancellation_depth_db,30.8
kirriemuir_ec_3lane_spares,bench_latency_cycles,27
kirriemuir_ec_3lane_spares,bench_sample_interval_cycles,28
kirriemuir_ec_3lane_spares,cell_area_um2,1.30036e+06
kirriemuir_ec_3lane_spares,core_area_um2,2.38404e+06
kirriemuir_ec_3lane_spares,die_area_um2,2.80459e+06
kirriemuir_ec_3lane_spares,excepted_endpoints,15740
kirriemuir_ec_3lane_spares,exceptions,14
kirriemuir_ec_3lane_spares,hold_slack_ns,0.088514
kirriemuir_ec_3lane_spares,max_delays_ns,47.142
kirriemuir_ec_3lane_spares,period_ns,7.142
kirriemuir_ec_3lane_spares,power_mw,111.038
kirriemuir_ec_3lane_spares,setup_slack_ns,0.58711
kirriemuir_ec_3lane_spares,synth_cells,75141
kirriemuir_ec_3lane_spares,timed_endpoints,48964
kirriemuir_ec_3lane_spares,wire_length_um,4.83852e+06
kirriemuir_ec_freeze,bench_cancellation_depth_db,31.2
kirriemuir_ec_freeze,bench_latency_cycles,27
kirriemuir_ec_freeze,bench_sample_interval_cycles,28
kirriemuir_ec_freeze,cell_area_um2,1.04772e+06
kirriemuir_ec_freeze,core_area_um2,1.9621e+06
kirriemuir_ec_freeze,die_area_um2,2.34521e+06
kirriemuir_ec_freeze,excepted_endpoints,13428
kirriemuir_ec_freeze,exceptions,14
kirriemuir_ec_freeze,hold_slack_ns,0.087854
kirriemuir_ec_freeze,max_delays_ns,47.142
kirriemuir_ec_freeze,period_ns,7.142
kirriemuir_ec_freeze,power_mw,88.2846
kirriemuir_ec_freeze,setup_slack_ns,0.316169
kirriemuir_ec_freeze,synth_cells,61927
kirriemuir_ec_freeze,timed_endpoints,41124
kirriemuir_ec_freeze,wire_length_um,3.98245e+06
