name,figure,value
spur_canceller-base,bench_chain_msps,61.44
spur_canceller-base,bench_latency_cycles,4
spur_canceller-base,bench_suppression_factor,166.7
spur_canceller-base,cell_area_um2,1051.79
spur_canceller-base,core_area_um2,71287.1
spur_canceller-base,die_area_um2,75938.9
spur_canceller-base,excepted_endpoints,8
spur_canceller-base,exceptions,8
spur_canceller-base,hold_slack_ns,0.012341
spur_canceller-base,max_delays_ns,1
spur_canceller-base,period_ns,1
spur_canceller-base,power_mw,118.2
spur_canceller-base,setup_slack_ns,0.025579
spur_canceller-base,synth_cells,4233
spur_canceller-base,timed_endpoints,6274
spur_canceller-base,wire_length_um,111380
spur_canceller-final,bench_chain_msps,61.44
spur_canceller-final,bench_latency_cycles,4
spur_canceller-final,bench_suppression_factor,166.7
spur_canceller-final,cell_area_um2,1056.06
spur_canceller-final,core_area_um2,71287.1
spur_canceller-final,die_area_um2,75938.9
spur_canceller-final,excepted_endpoints,8
spur_canceller-final,exceptions,8
spur_canceller-final,hold_slack_ns,0.014988
spur_canceller-final,max_delays_ns,1
spur_canceller-final,period_ns,1
spur_canceller-final,power_mw,123.788
spur_canceller-final,setup_slack_ns,0.019525
spur_canceller-final,synth_cells,4233
spur_canceller-final,timed_endpoints,6274
spur_canceller-final,wire_length_um,112161
spur_canceller_clipped-base,bench_chain_msps,61.44
spur_canceller_clipped-base,bench_latency_cycles,4
spur_canceller_clipped-base,bench_suppression_factor,166.7
spur_canceller_clipped-base,cell_area_um2,1068.22
spur_canceller_clipped-base,core_area_um2,71287.1
spur_canceller_clipped-base,die_area_um2,75938.9
spur_canceller_clipped-base,excepted_endpoints,8
spur_canceller_clipped-base,exceptions,8
spur_canceller_clipped-base,hold_slack_ns,0.013603
spur_canceller_clipped-base,max_delays_ns,1
spur_canceller_clipped-base,nets_rerouted_over,-2
spur_canceller_clipped-base,period_ns,1
spur_canceller_clipped-base,power_mw,118.999
spur_canceller_clipped-base,setup_slack_ns,0.026989
spur_canceller_clipped-base,synth_cells,4261
spur_canceller_clipped-base,timed_endpoints,6332
spur_canceller_clipped-base,wire_length_um,114652
spur_canceller_clipped-final,bench_chain_msps,61.44
spur_canceller_clipped-final,bench_latency_cycles,4
spur_canceller_clipped-final,bench_suppression_factor,166.7
spur_canceller_clipped-final,cell_area_um2,1072.91
spur_canceller_clipped-final,core_area_um2,71287.1
spur_canceller_clipped-final,die_area_um2,75938.9
spur_canceller_clipped-final,excepted_endpoints,8
spur_canceller_clipped-final,exceptions,8
spur_canceller_clipped-final,hold_slack_ns,0.008783
spur_canceller_clipped-final,max_delays_ns,1
spur_canceller_clipped-final,nets_rerouted_over,-2
spur_canceller_clipped-final,period_ns,1
spur_canceller_clipped-final,power_mw,124.87
spur_canceller_clipped-final,setup_slack_ns,0.023263
spur_canceller_clipped-final,synth_cells,4261
spur_canceller_clipped-final,timed_endpoints,6332
spur_canceller_clipped-final,wire_length_um,112751
spur_chain-base,bench_chain_msps,61.44
spur_chain-base,bench_latency_cycles,4
spur_chain-base,bench_suppression_factor,166.7
spur_chain-base,cell_area_um2,2800.8
spur_chain-base,core_area_um2,5965.2
spur_chain-base,die_area_um2,5986.43
spur_chain-base,excepted_endpoints,0
spur_chain-base,exceptions,2
spur_chain-base,hold_slack_ns,0.005464
spur_chain-base,period_ns,1
spur_chain-base,power_mw,14.3607
spur_chain-base,setup_slack_ns,0.055934
spur_chain-base,synth_cells,19615
spur_chain-base,timed_endpoints,9302
spur_chain-base,wire_length_um,91954.5
spur_chain-final,bench_chain_msps,61.44
spur_chain-final,bench_latency_cycles,4
spur_chain-final,bench_suppression_factor,166.7
spur_chain-final,cell_area_um2,2960.47
spur_chain-final,core_area_um2,5965.2
spur_chain-final,die_area_um2,5986.43
spur_chain-final,excepted_endpoints,0
spur_chain-final,exceptions,2
spur_chain-final,hold_slack_ns,0.003784
spur_chain-final,period_ns,1
spur_chain-final,power_mw,15.0519
spur_chain-final,setup_slack_ns,0.055303
spur_chain-final,synth_cells,20756
spur_chain-final,timed_endpoints,10234
spur_chain-final,wire_length_um,93865.5
spur_chain_clipped-base,bench_chain_msps,61.44
spur_chain_clipped-base,bench_latency_cycles,4
spur_chain_clipped-base,bench_suppression_factor,166.7
spur_chain_clipped-base,cell_area_um2,2805.56
spur_chain_clipped-base,core_area_um2,5965.2
spur_chain_clipped-base,die_area_um2,5986.43
spur_chain_clipped-base,excepted_endpoints,0
spur_chain_clipped-base,exceptions,2
spur_chain_clipped-base,hold_slack_ns,0.003554
spur_chain_clipped-base,nets_rerouted_over,-2
spur_chain_clipped-base,period_ns,1
spur_chain_clipped-base,power_mw,14.4541
spur_chain_clipped-base,setup_slack_ns,0.068915
spur_chain_clipped-base,synth_cells,19681
spur_chain_clipped-base,timed_endpoints,9362
spur_chain_clipped-base,wire_length_um,93605.9
spur_chain_clipped-final,bench_chain_msps,61.44
spur_chain_clipped-final,bench_latency_cycles,4
spur_chain_clipped-final,bench_suppression_factor,166.7
spur_chain_clipped-final,cell_area_um2,2996.35
spur_chain_clipped-final,core_area_um2,5965.2
spur_chain_clipped-final,die_area_um2,5986.43
spur_chain_clipped-final,excepted_endpoints,0
spur_chain_clipped-final,exceptions,2
spur_chain_clipped-final,hold_slack_ns,0.006614
spur_chain_clipped-final,nets_rerouted_over,-1
spur_chain_clipped-final,period_ns,1
spur_chain_clipped-final,power_mw,15.1834
spur_chain_clipped-final,setup_slack_ns,0.055813
spur_chain_clipped-final,synth_cells,20784
spur_chain_clipped-final,timed_endpoints,10294
spur_chain_clipped-final,wire_length_um,96059
