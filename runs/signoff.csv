name,figure,value
anatase_mod-base,bench_latency_cycles,12
anatase_mod-base,bench_steady_end_ns,23145.7
anatase_mod-base,bench_steady_start_ns,1302.5
anatase_mod-base,bench_throughput_mbps,2250.2
anatase_mod-base,cell_area_um2,7407.6
anatase_mod-base,core_area_um2,20838
anatase_mod-base,die_area_um2,22179.6
anatase_mod-base,excepted_endpoints,4
anatase_mod-base,exceptions,6
anatase_mod-base,hold_slack_ns,0.005399
anatase_mod-base,max_delays_ns,10.8888
anatase_mod-base,period_ns,0.8888
anatase_mod-base,power_mw,51.316
anatase_mod-base,setup_slack_ns,0.033625
anatase_mod-base,synth_cells,44218
anatase_mod-base,timed_endpoints,25208
anatase_mod-base,wire_length_um,328316
anatase_mod-eco,bench_latency_cycles,12
anatase_mod-eco,bench_steady_end_ns,23177.7
anatase_mod-eco,bench_steady_start_ns,1334.5
anatase_mod-eco,bench_throughput_mbps,2250.2
anatase_mod-eco,cell_area_um2,7415.85
anatase_mod-eco,core_area_um2,20838
anatase_mod-eco,die_area_um2,22179.6
anatase_mod-eco,eco_cells_changed,68
anatase_mod-eco,excepted_endpoints,4
anatase_mod-eco,exceptions,6
anatase_mod-eco,hold_slack_ns,0.005401
anatase_mod-eco,max_delays_ns,10.8888
anatase_mod-eco,period_ns,0.8888
anatase_mod-eco,power_mw,51.3523
anatase_mod-eco,setup_slack_ns,0.027409
anatase_mod-eco,synth_cells,44104
anatase_mod-eco,timed_endpoints,25256
anatase_mod-eco,wire_length_um,329027
anatase_mod-metal,bench_latency_cycles,12
anatase_mod-metal,bench_steady_end_ns,23177.7
anatase_mod-metal,bench_steady_start_ns,1334.5
anatase_mod-metal,bench_throughput_mbps,2250.2
anatase_mod-metal,cell_area_um2,7407.6
anatase_mod-metal,core_area_um2,20838
anatase_mod-metal,die_area_um2,22179.6
anatase_mod-metal,excepted_endpoints,4
anatase_mod-metal,exceptions,6
anatase_mod-metal,hold_slack_ns,0.005401
anatase_mod-metal,max_delays_ns,10.8888
anatase_mod-metal,period_ns,0.8888
anatase_mod-metal,power_mw,51.3369
anatase_mod-metal,setup_slack_ns,0.031499
anatase_mod-metal,synth_cells,44104
anatase_mod-metal,timed_endpoints,25232
anatase_mod-metal,wire_length_um,329283
anatase_mod_compact,bench_latency_cycles,12
anatase_mod_compact,bench_steady_end_ns,23145.7
anatase_mod_compact,bench_steady_start_ns,1302.5
anatase_mod_compact,bench_throughput_mbps,2250.2
anatase_mod_compact,cell_area_um2,7378.78
anatase_mod_compact,core_area_um2,16031.9
anatase_mod_compact,die_area_um2,17210.5
anatase_mod_compact,excepted_endpoints,4
anatase_mod_compact,exceptions,6
anatase_mod_compact,hold_slack_ns,0.007355
anatase_mod_compact,max_delays_ns,10.8888
anatase_mod_compact,period_ns,0.8888
anatase_mod_compact,power_mw,51.7197
anatase_mod_compact,setup_slack_ns,0.040611
anatase_mod_compact,synth_cells,44218
anatase_mod_compact,timed_endpoints,25124
anatase_mod_compact,wire_length_um,333547
anatase_mod_fast,bench_latency_cycles,12
anatase_mod_fast,bench_steady_end_ns,20833.2
anatase_mod_fast,bench_steady_start_ns,1172.4
anatase_mod_fast,bench_throughput_mbps,2500
anatase_mod_fast,cell_area_um2,7396.48
anatase_mod_fast,core_area_um2,20838
anatase_mod_fast,die_area_um2,22179.6
anatase_mod_fast,excepted_endpoints,4
anatase_mod_fast,exceptions,6
anatase_mod_fast,hold_slack_ns,0.006595
anatase_mod_fast,max_delays_ns,10.8
anatase_mod_fast,period_ns,0.8
anatase_mod_fast,power_mw,56.5336
anatase_mod_fast,setup_slack_ns,0.021331
anatase_mod_fast,synth_cells,45535
anatase_mod_fast,timed_endpoints,25124
anatase_mod_fast,wire_length_um,326426
anatase_mod_regfile,bench_latency_cycles,12
anatase_mod_regfile,bench_steady_end_ns,23145.7
anatase_mod_regfile,bench_steady_start_ns,1302.5
anatase_mod_regfile,bench_throughput_mbps,2250.2
anatase_mod_regfile,cell_area_um2,7450.93
anatase_mod_regfile,core_area_um2,20838
anatase_mod_regfile,die_area_um2,22179.6
anatase_mod_regfile,excepted_endpoints,4
anatase_mod_regfile,exceptions,6
anatase_mod_regfile,hold_slack_ns,0.005945
anatase_mod_regfile,max_delays_ns,10.8888
anatase_mod_regfile,period_ns,0.8888
anatase_mod_regfile,power_mw,50.992
anatase_mod_regfile,setup_slack_ns,0.037469
anatase_mod_regfile,synth_cells,44478
anatase_mod_regfile,timed_endpoints,25328
anatase_mod_regfile,wire_length_um,348468
