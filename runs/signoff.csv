name,figure,value
emu_cluster,bench_cycles,3071
emu_cluster,bench_gate_evals_per_cycle,128
emu_cluster,bench_workload_end_ns,29371
emu_cluster,bench_workload_start_ns,571
emu_cluster,cell_area_um2,263787
emu_cluster,core_area_um2,425533
emu_cluster,die_area_um2,436484
emu_cluster,excepted_endpoints,0
emu_cluster,exceptions,4
emu_cluster,hold_slack_ns,0.069749
emu_cluster,period_ns,9.6
emu_cluster,power_mw,37.1461
emu_cluster,setup_slack_ns,0.32181
emu_cluster,synth_cells,22786
emu_cluster,timed_endpoints,15516
emu_cluster,wire_length_um,1.74807e+06
emu_top,bench_cycles,2699
emu_top,bench_gate_evals_per_cycle,512
emu_top,bench_workload_end_ns,25915
emu_top,bench_workload_start_ns,3538
emu_top,cell_area_um2,258316
emu_top,core_area_um2,6.69779e+06
emu_top,die_area_um2,6.74747e+06
emu_top,excepted_endpoints,1482
emu_top,exceptions,12
emu_top,hold_slack_ns,0.058199
emu_top,max_delays_ns,69.6
emu_top,period_ns,9.6
emu_top,power_mw,309.636
emu_top,setup_slack_ns,0.373939
emu_top,synth_cells,12355
emu_top,timed_endpoints,22082
emu_top,wire_length_um,3.64197e+06
emu_top_compact,bench_cycles,2766
emu_top_compact,bench_gate_evals_per_cycle,512
emu_top_compact,bench_workload_end_ns,26395
emu_top_compact,bench_workload_start_ns,3854
emu_top_compact,cell_area_um2,253891
emu_top_compact,core_area_um2,5.98145e+06
emu_top_compact,die_area_um2,6.02818e+06
emu_top_compact,excepted_endpoints,1690
emu_top_compact,exceptions,13
emu_top_compact,hold_slack_ns,0.091988
emu_top_compact,max_delays_ns,69.6
emu_top_compact,period_ns,9.6
emu_top_compact,power_mw,304.711
emu_top_compact,setup_slack_ns,0.295453
emu_top_compact,synth_cells,13010
emu_top_compact,timed_endpoints,22303
emu_top_compact,wire_length_um,3.20448e+06
emu_top_eco,bench_cycles,2766
emu_top_eco,bench_gate_evals_per_cycle,512
emu_top_eco,bench_workload_end_ns,26395
emu_top_eco,bench_workload_start_ns,3854
emu_top_eco,cell_area_um2,261135
emu_top_eco,core_area_um2,6.69779e+06
emu_top_eco,die_area_um2,6.74747e+06
emu_top_eco,excepted_endpoints,1682
emu_top_eco,exceptions,12
emu_top_eco,hold_slack_ns,0.060592
emu_top_eco,max_delays_ns,69.6
emu_top_eco,period_ns,9.6
emu_top_eco,power_mw,309.554
emu_top_eco,setup_slack_ns,0.359312
emu_top_eco,synth_cells,12647
emu_top_eco,timed_endpoints,22290
emu_top_eco,wire_length_um,3.68624e+06
