name,figure,value
d2d_adapter,bench_cycles,4127
d2d_adapter,bench_rx_beats_per_cycle,1
d2d_adapter,bench_rx_latency_cycles,7
d2d_adapter,bench_tx_beats_per_cycle,1
d2d_adapter,bench_tx_latency_cycles,8
d2d_adapter,cell_area_um2,20034.4
d2d_adapter,core_area_um2,38621.6
d2d_adapter,die_area_um2,40613.4
d2d_adapter,excepted_endpoints,1712
d2d_adapter,exceptions,19
d2d_adapter,hold_slack_ns,0.005938
d2d_adapter,max_delays_ns,7
d2d_adapter,period_ns,1
d2d_adapter,power_mw,128.586
d2d_adapter,setup_slack_ns,0.026155
d2d_adapter,synth_cells,91959
d2d_adapter,timed_endpoints,139166
d2d_adapter,wire_length_um,1.84472e+06
d2d_adapter_eco1,bench_cycles,4127
d2d_adapter_eco1,bench_rx_beats_per_cycle,1
d2d_adapter_eco1,bench_rx_latency_cycles,7
d2d_adapter_eco1,bench_tx_beats_per_cycle,1
d2d_adapter_eco1,bench_tx_latency_cycles,8
d2d_adapter_eco1,cell_area_um2,20035.4
d2d_adapter_eco1,core_area_um2,38621.6
d2d_adapter_eco1,die_area_um2,40613.4
d2d_adapter_eco1,excepted_endpoints,1712
d2d_adapter_eco1,exceptions,19
d2d_adapter_eco1,hold_slack_ns,0.005938
d2d_adapter_eco1,max_delays_ns,7
d2d_adapter_eco1,period_ns,1
d2d_adapter_eco1,power_mw,128.589
d2d_adapter_eco1,setup_slack_ns,0.026237
d2d_adapter_eco1,synth_cells,91973
d2d_adapter_eco1,timed_endpoints,139166
d2d_adapter_eco1,wire_length_um,1.84491e+06
d2d_adapter_eco2,bench_cycles,4127
d2d_adapter_eco2,bench_rx_beats_per_cycle,1
d2d_adapter_eco2,bench_rx_latency_cycles,7
d2d_adapter_eco2,bench_tx_beats_per_cycle,1
d2d_adapter_eco2,bench_tx_latency_cycles,8
d2d_adapter_eco2,cell_area_um2,20038.7
d2d_adapter_eco2,core_area_um2,38621.6
d2d_adapter_eco2,die_area_um2,40613.4
d2d_adapter_eco2,excepted_endpoints,1716
d2d_adapter_eco2,exceptions,19
d2d_adapter_eco2,hold_slack_ns,0.005931
d2d_adapter_eco2,max_delays_ns,7
d2d_adapter_eco2,period_ns,1
d2d_adapter_eco2,power_mw,128.619
d2d_adapter_eco2,setup_slack_ns,0.029105
d2d_adapter_eco2,synth_cells,91990
d2d_adapter_eco2,timed_endpoints,139176
d2d_adapter_eco2,wire_length_um,1.84692e+06
d2d_adapter_eco3,bench_cycles,4127
d2d_adapter_eco3,bench_rx_beats_per_cycle,1
d2d_adapter_eco3,bench_rx_latency_cycles,7
d2d_adapter_eco3,bench_tx_beats_per_cycle,1
d2d_adapter_eco3,bench_tx_latency_cycles,8
d2d_adapter_eco3,cell_area_um2,20038.7
d2d_adapter_eco3,core_area_um2,38621.6
d2d_adapter_eco3,die_area_um2,40613.4
d2d_adapter_eco3,excepted_endpoints,1716
d2d_adapter_eco3,exceptions,19
d2d_adapter_eco3,hold_slack_ns,0.005931
d2d_adapter_eco3,max_delays_ns,7
d2d_adapter_eco3,period_ns,1
d2d_adapter_eco3,power_mw,128.62
d2d_adapter_eco3,setup_slack_ns,0.026143
d2d_adapter_eco3,synth_cells,91991
d2d_adapter_eco3,timed_endpoints,139176
d2d_adapter_eco3,wire_length_um,1.84699e+06
