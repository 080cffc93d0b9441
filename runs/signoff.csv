name,figure,value
crocodile_dmx,bench_credit_latency_cycles,6
crocodile_dmx,bench_cycles,12993
crocodile_dmx,bench_link_rx_words_per_cycle,1
crocodile_dmx,bench_link_tx_words_per_cycle,1
crocodile_dmx,bench_skew_stall_cycles,119
crocodile_dmx,bench_workload_end_ns,12415
crocodile_dmx,bench_workload_start_ns,8464
crocodile_dmx,cell_area_um2,9038.03
crocodile_dmx,core_area_um2,28098.7
crocodile_dmx,die_area_um2,29653.5
crocodile_dmx,excepted_endpoints,6136
crocodile_dmx,exceptions,20
crocodile_dmx,hold_slack_ns,0.012563
crocodile_dmx,max_delays_ns,10.98
crocodile_dmx,period_ns,0.98
crocodile_dmx,power_mw,74.7622
crocodile_dmx,setup_slack_ns,0.069095
crocodile_dmx,synth_cells,42875
crocodile_dmx,timed_endpoints,60366
crocodile_dmx,wire_length_um,491243
crocodile_dmx-compact,bench_credit_latency_cycles,6
crocodile_dmx-compact,bench_cycles,12993
crocodile_dmx-compact,bench_link_rx_words_per_cycle,1
crocodile_dmx-compact,bench_link_tx_words_per_cycle,1
crocodile_dmx-compact,bench_skew_stall_cycles,119
crocodile_dmx-compact,bench_workload_end_ns,12415
crocodile_dmx-compact,bench_workload_start_ns,8464
crocodile_dmx-compact,cell_area_um2,8909.97
crocodile_dmx-compact,core_area_um2,22287.7
crocodile_dmx-compact,die_area_um2,23679.2
crocodile_dmx-compact,excepted_endpoints,6136
crocodile_dmx-compact,exceptions,20
crocodile_dmx-compact,hold_slack_ns,0.006929
crocodile_dmx-compact,max_delays_ns,10.833
crocodile_dmx-compact,period_ns,0.833
crocodile_dmx-compact,power_mw,75.7079
crocodile_dmx-compact,setup_slack_ns,0.029306
crocodile_dmx-compact,synth_cells,42813
crocodile_dmx-compact,timed_endpoints,60366
crocodile_dmx-compact,wire_length_um,492508
crocodile_dmx-fast,bench_credit_latency_cycles,6
crocodile_dmx-fast,bench_cycles,12993
crocodile_dmx-fast,bench_link_rx_words_per_cycle,1
crocodile_dmx-fast,bench_link_tx_words_per_cycle,1
crocodile_dmx-fast,bench_skew_stall_cycles,119
crocodile_dmx-fast,bench_workload_end_ns,12415
crocodile_dmx-fast,bench_workload_start_ns,8464
crocodile_dmx-fast,cell_area_um2,9018.24
crocodile_dmx-fast,core_area_um2,28098.7
crocodile_dmx-fast,die_area_um2,29653.5
crocodile_dmx-fast,excepted_endpoints,6136
crocodile_dmx-fast,exceptions,20
crocodile_dmx-fast,hold_slack_ns,0.009765
crocodile_dmx-fast,max_delays_ns,10.833
crocodile_dmx-fast,period_ns,0.833
crocodile_dmx-fast,power_mw,75.9274
crocodile_dmx-fast,setup_slack_ns,0.040098
crocodile_dmx-fast,synth_cells,42813
crocodile_dmx-fast,timed_endpoints,60366
crocodile_dmx-fast,wire_length_um,503952
crocodile_dmx-lp,bench_credit_latency_cycles,6
crocodile_dmx-lp,bench_cycles,12993
crocodile_dmx-lp,bench_link_rx_words_per_cycle,1
crocodile_dmx-lp,bench_link_tx_words_per_cycle,1
crocodile_dmx-lp,bench_skew_stall_cycles,119
crocodile_dmx-lp,bench_workload_end_ns,12415
crocodile_dmx-lp,bench_workload_start_ns,8464
crocodile_dmx-lp,cell_area_um2,9272.09
crocodile_dmx-lp,core_area_um2,22287.7
crocodile_dmx-lp,die_area_um2,23679.2
crocodile_dmx-lp,excepted_endpoints,6138
crocodile_dmx-lp,exceptions,20
crocodile_dmx-lp,hold_slack_ns,0.009023
crocodile_dmx-lp,max_delays_ns,10.833
crocodile_dmx-lp,period_ns,0.833
crocodile_dmx-lp,power_mw,72.9323
crocodile_dmx-lp,setup_slack_ns,0.024087
crocodile_dmx-lp,synth_cells,45458
crocodile_dmx-lp,timed_endpoints,60479
crocodile_dmx-lp,wire_length_um,503756
crocodile_dmx-m1,bench_credit_latency_cycles,6
crocodile_dmx-m1,bench_cycles,12993
crocodile_dmx-m1,bench_link_rx_words_per_cycle,1
crocodile_dmx-m1,bench_link_tx_words_per_cycle,1
crocodile_dmx-m1,bench_skew_stall_cycles,119
crocodile_dmx-m1,bench_workload_end_ns,12415
crocodile_dmx-m1,bench_workload_start_ns,8464
crocodile_dmx-m1,cell_area_um2,9038.03
crocodile_dmx-m1,core_area_um2,28098.7
crocodile_dmx-m1,die_area_um2,29653.5
crocodile_dmx-m1,excepted_endpoints,6136
crocodile_dmx-m1,exceptions,20
crocodile_dmx-m1,hold_slack_ns,0.012563
crocodile_dmx-m1,max_delays_ns,10.943
crocodile_dmx-m1,period_ns,0.943
crocodile_dmx-m1,power_mw,75.049
crocodile_dmx-m1,setup_slack_ns,0.042191
crocodile_dmx-m1,synth_cells,42847
crocodile_dmx-m1,timed_endpoints,60366
crocodile_dmx-m1,wire_length_um,491269
crocodile_dmx-step,bench_credit_latency_cycles,6
crocodile_dmx-step,bench_cycles,12993
crocodile_dmx-step,bench_link_rx_words_per_cycle,1
crocodile_dmx-step,bench_link_tx_words_per_cycle,1
crocodile_dmx-step,bench_skew_stall_cycles,119
crocodile_dmx-step,bench_workload_end_ns,12415
crocodile_dmx-step,bench_workload_start_ns,8464
crocodile_dmx-step,cell_area_um2,9038.03
crocodile_dmx-step,core_area_um2,28098.7
crocodile_dmx-step,die_area_um2,29653.5
crocodile_dmx-step,excepted_endpoints,6136
crocodile_dmx-step,exceptions,20
crocodile_dmx-step,hold_slack_ns,0.012563
crocodile_dmx-step,max_delays_ns,10.943
crocodile_dmx-step,period_ns,0.943
crocodile_dmx-step,power_mw,75.049
crocodile_dmx-step,setup_slack_ns,0.042191
crocodile_dmx-step,synth_cells,42875
crocodile_dmx-step,timed_endpoints,60366
crocodile_dmx-step,wire_length_um,491243
crocodile_dmx-wd,bench_credit_latency_cycles,6
crocodile_dmx-wd,bench_cycles,12993
crocodile_dmx-wd,bench_link_rx_words_per_cycle,1
crocodile_dmx-wd,bench_link_tx_words_per_cycle,1
crocodile_dmx-wd,bench_skew_stall_cycles,119
crocodile_dmx-wd,bench_workload_end_ns,12415
crocodile_dmx-wd,bench_workload_start_ns,8464
crocodile_dmx-wd,cell_area_um2,9301.21
crocodile_dmx-wd,core_area_um2,22287.7
crocodile_dmx-wd,die_area_um2,23679.2
crocodile_dmx-wd,excepted_endpoints,6204
crocodile_dmx-wd,exceptions,20
crocodile_dmx-wd,hold_slack_ns,0.008969
crocodile_dmx-wd,max_delays_ns,10.833
crocodile_dmx-wd,period_ns,0.833
crocodile_dmx-wd,power_mw,72.9676
crocodile_dmx-wd,setup_slack_ns,0.022796
crocodile_dmx-wd,synth_cells,45531
crocodile_dmx-wd,timed_endpoints,60611
crocodile_dmx-wd,wire_length_um,509293
