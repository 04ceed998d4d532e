name,figure,value
tangiero_fa,bench_output_latency_cycles,180
tangiero_fa,bench_sideband_latency_cycles,9
tangiero_fa,bench_words_per_cycle,1
tangiero_fa,cell_area_um2,9842.29
tangiero_fa,core_area_um2,28355.3
tangiero_fa,die_area_um2,29917.1
tangiero_fa,excepted_endpoints,368
tangiero_fa,exceptions,22
tangiero_fa,hold_slack_ns,0.00386
tangiero_fa,max_delays_ns,0.8
tangiero_fa,output_latency_spread_cycles,0
tangiero_fa,period_ns,0.8889
tangiero_fa,power_mw,130.964
tangiero_fa,setup_slack_ns,0.117701
tangiero_fa,synth_cells,60648
tangiero_fa,throughput_gbps,575.993
tangiero_fa,timed_endpoints,41279
tangiero_fa,wire_length_um,385764
tangiero_fa_b,bench_output_latency_cycles,180
tangiero_fa_b,bench_sideband_latency_cycles,9
tangiero_fa_b,bench_words_per_cycle,1
tangiero_fa_b,cell_area_um2,9959.89
tangiero_fa_b,core_area_um2,28355.3
tangiero_fa_b,die_area_um2,29917.1
tangiero_fa_b,excepted_endpoints,368
tangiero_fa_b,exceptions,22
tangiero_fa_b,hold_slack_ns,0.002942
tangiero_fa_b,max_delays_ns,0.8
tangiero_fa_b,output_latency_spread_cycles,0
tangiero_fa_b,period_ns,0.8889
tangiero_fa_b,power_mw,131.185
tangiero_fa_b,setup_slack_ns,0.111633
tangiero_fa_b,synth_cells,60648
tangiero_fa_b,throughput_gbps,575.993
tangiero_fa_b,timed_endpoints,41279
tangiero_fa_b,wire_length_um,386975
tangiero_fa_b_eco,bench_output_latency_cycles,180
tangiero_fa_b_eco,bench_sideband_latency_cycles,9
tangiero_fa_b_eco,bench_words_per_cycle,1
tangiero_fa_b_eco,cell_area_um2,9959.89
tangiero_fa_b_eco,core_area_um2,28355.3
tangiero_fa_b_eco,die_area_um2,29917.1
tangiero_fa_b_eco,eco_changed_cells_pct,1.86506
tangiero_fa_b_eco,excepted_endpoints,368
tangiero_fa_b_eco,exceptions,22
tangiero_fa_b_eco,hold_slack_ns,0.002942
tangiero_fa_b_eco,max_delays_ns,0.8
tangiero_fa_b_eco,output_latency_spread_cycles,0
tangiero_fa_b_eco,period_ns,0.8889
tangiero_fa_b_eco,power_mw,131.185
tangiero_fa_b_eco,setup_slack_ns,0.111633
tangiero_fa_b_eco,synth_cells,61247
tangiero_fa_b_eco,throughput_gbps,575.993
tangiero_fa_b_eco,timed_endpoints,41279
tangiero_fa_b_eco,wire_length_um,386976
tangiero_fa_c,bench_output_latency_cycles,180
tangiero_fa_c,bench_sideband_latency_cycles,9
tangiero_fa_c,bench_words_per_cycle,1
tangiero_fa_c,cell_area_um2,10044.5
tangiero_fa_c,core_area_um2,28355.3
tangiero_fa_c,die_area_um2,29917.1
tangiero_fa_c,excepted_endpoints,372
tangiero_fa_c,exceptions,22
tangiero_fa_c,hold_slack_ns,0.004009
tangiero_fa_c,max_delays_ns,0.8
tangiero_fa_c,output_latency_spread_cycles,0
tangiero_fa_c,period_ns,0.8889
tangiero_fa_c,power_mw,131.203
tangiero_fa_c,setup_slack_ns,0.032275
tangiero_fa_c,synth_cells,60679
tangiero_fa_c,throughput_gbps,575.993
tangiero_fa_c,timed_endpoints,41291
tangiero_fa_c,wire_length_um,388839
tangiero_fa_c_eco,bench_output_latency_cycles,180
tangiero_fa_c_eco,bench_sideband_latency_cycles,9
tangiero_fa_c_eco,bench_words_per_cycle,1
tangiero_fa_c_eco,cell_area_um2,10044.5
tangiero_fa_c_eco,core_area_um2,28355.3
tangiero_fa_c_eco,die_area_um2,29917.1
tangiero_fa_c_eco,eco_changed_cells_pct,0.705096
tangiero_fa_c_eco,excepted_endpoints,372
tangiero_fa_c_eco,exceptions,22
tangiero_fa_c_eco,hold_slack_ns,0.004009
tangiero_fa_c_eco,max_delays_ns,0.8
tangiero_fa_c_eco,output_latency_spread_cycles,0
tangiero_fa_c_eco,period_ns,0.8889
tangiero_fa_c_eco,power_mw,131.203
tangiero_fa_c_eco,setup_slack_ns,0.032275
tangiero_fa_c_eco,synth_cells,60713
tangiero_fa_c_eco,throughput_gbps,575.993
tangiero_fa_c_eco,timed_endpoints,41291
tangiero_fa_c_eco,wire_length_um,388839
tangiero_fa_d,bench_output_latency_cycles,180
tangiero_fa_d,bench_sideband_latency_cycles,9
tangiero_fa_d,bench_words_per_cycle,1
tangiero_fa_d,cell_area_um2,10044.5
tangiero_fa_d,core_area_um2,28355.3
tangiero_fa_d,die_area_um2,29917.1
tangiero_fa_d,excepted_endpoints,372
tangiero_fa_d,exceptions,22
tangiero_fa_d,hold_slack_ns,0.004009
tangiero_fa_d,max_delays_ns,0.8
tangiero_fa_d,output_latency_spread_cycles,0
tangiero_fa_d,period_ns,0.8889
tangiero_fa_d,power_mw,131.203
tangiero_fa_d,setup_slack_ns,0.032276
tangiero_fa_d,synth_cells,60737
tangiero_fa_d,throughput_gbps,575.993
tangiero_fa_d,timed_endpoints,41291
tangiero_fa_d,wire_length_um,389027
tangiero_fa_d_eco,bench_output_latency_cycles,180
tangiero_fa_d_eco,bench_sideband_latency_cycles,9
tangiero_fa_d_eco,bench_words_per_cycle,1
tangiero_fa_d_eco,cell_area_um2,10044.5
tangiero_fa_d_eco,core_area_um2,28355.3
tangiero_fa_d_eco,die_area_um2,29917.1
tangiero_fa_d_eco,excepted_endpoints,372
tangiero_fa_d_eco,exceptions,22
tangiero_fa_d_eco,hold_slack_ns,0.004009
tangiero_fa_d_eco,max_delays_ns,0.8
tangiero_fa_d_eco,output_latency_spread_cycles,0
tangiero_fa_d_eco,period_ns,0.8889
tangiero_fa_d_eco,power_mw,131.203
tangiero_fa_d_eco,setup_slack_ns,0.032276
tangiero_fa_d_eco,synth_cells,60656
tangiero_fa_d_eco,throughput_gbps,575.993
tangiero_fa_d_eco,timed_endpoints,41291
tangiero_fa_d_eco,wire_length_um,389028
tangiero_fa_fast,bench_output_latency_cycles,180
tangiero_fa_fast,bench_sideband_latency_cycles,9
tangiero_fa_fast,bench_words_per_cycle,1
tangiero_fa_fast,cell_area_um2,9752.36
tangiero_fa_fast,core_area_um2,28355.3
tangiero_fa_fast,die_area_um2,29917.1
tangiero_fa_fast,excepted_endpoints,368
tangiero_fa_fast,exceptions,22
tangiero_fa_fast,hold_slack_ns,0.002309
tangiero_fa_fast,max_delays_ns,0.7143
tangiero_fa_fast,output_latency_spread_cycles,0
tangiero_fa_fast,period_ns,0.7143
tangiero_fa_fast,power_mw,162.497
tangiero_fa_fast,setup_slack_ns,0.010062
tangiero_fa_fast,synth_cells,60648
tangiero_fa_fast,throughput_gbps,716.786
tangiero_fa_fast,timed_endpoints,41279
tangiero_fa_fast,wire_length_um,380349
