name,figure,value
fcp,bench_beats_after_lane_ready_low,11
fcp,bench_cell_allocations,1398
fcp,bench_credit_latency_ns,5.407
fcp,bench_cut_through_latency_ns,20.129
fcp,bench_cycles,23018
fcp,bench_rate_switch_ns,13.99
fcp,bench_register_access_cycles,7
fcp,bench_rx_words_per_link_cycle,1
fcp,bench_xbar_words_per_core_cycle,1
fcp,cell_area_um2,7241.55
fcp,core_area_um2,34110.2
fcp,die_area_um2,34977.1
fcp,excepted_endpoints,3972
fcp,exceptions,30
fcp,hold_slack_ns,0.003389
fcp,max_delays_ns,0.94118
fcp,period_ns,0.94118
fcp,power_mw,61.2004
fcp,setup_slack_ns,0.042773
fcp,synth_cells,41277
fcp,timed_endpoints,76578
fcp,wire_length_um,396026
fcp1200,bench_beats_after_lane_ready_low,11
fcp1200,bench_cell_allocations,1398
fcp1200,bench_credit_latency_ns,5.995
fcp1200,bench_cut_through_latency_ns,18.863
fcp1200,bench_cycles,24809
fcp1200,bench_rate_switch_ns,13.972
fcp1200,bench_register_access_cycles,7
fcp1200,bench_rx_words_per_link_cycle,1
fcp1200,bench_xbar_words_per_core_cycle,1
fcp1200,cell_area_um2,7456.31
fcp1200,core_area_um2,34110.2
fcp1200,die_area_um2,34977.1
fcp1200,excepted_endpoints,3972
fcp1200,exceptions,30
fcp1200,hold_slack_ns,0.004577
fcp1200,max_delays_ns,0.83333
fcp1200,period_ns,0.83333
fcp1200,power_mw,69.2425
fcp1200,setup_slack_ns,0.030429
fcp1200,synth_cells,40955
fcp1200,timed_endpoints,78922
fcp1200,wire_length_um,408101
fcp1200_release21,bench_beats_after_lane_ready_low,11
fcp1200_release21,bench_cell_allocations,1398
fcp1200_release21,bench_credit_latency_ns,6.115
fcp1200_release21,bench_cut_through_latency_ns,19.242
fcp1200_release21,bench_cycles,24752
fcp1200_release21,bench_rate_switch_ns,23.388
fcp1200_release21,bench_register_access_cycles,7
fcp1200_release21,bench_rx_words_per_link_cycle,1
fcp1200_release21,bench_xbar_words_per_core_cycle,1
fcp1200_release21,cell_area_um2,10129.4
fcp1200_release21,core_area_um2,34110.2
fcp1200_release21,die_area_um2,34977.1
fcp1200_release21,excepted_endpoints,4068
fcp1200_release21,exceptions,30
fcp1200_release21,hold_slack_ns,0.013629
fcp1200_release21,max_delays_ns,0.83333
fcp1200_release21,period_ns,0.83333
fcp1200_release21,power_mw,73.2771
fcp1200_release21,setup_slack_ns,0.005304
fcp1200_release21,synth_cells,54802
fcp1200_release21,timed_endpoints,99118
fcp1200_release21,wire_length_um,576747
fcp_eco1,bench_beats_after_lane_ready_low,11
fcp_eco1,bench_cell_allocations,1398
fcp_eco1,bench_credit_latency_ns,5.407
fcp_eco1,bench_cut_through_latency_ns,20.129
fcp_eco1,bench_cycles,23018
fcp_eco1,bench_rate_switch_ns,13.99
fcp_eco1,bench_register_access_cycles,7
fcp_eco1,bench_rx_words_per_link_cycle,1
fcp_eco1,bench_xbar_words_per_core_cycle,1
fcp_eco1,cell_area_um2,7249.29
fcp_eco1,core_area_um2,34110.2
fcp_eco1,die_area_um2,34977.1
fcp_eco1,excepted_endpoints,3972
fcp_eco1,exceptions,30
fcp_eco1,hold_slack_ns,0.003398
fcp_eco1,max_delays_ns,0.94118
fcp_eco1,period_ns,0.94118
fcp_eco1,power_mw,61.2327
fcp_eco1,setup_slack_ns,0.042775
fcp_eco1,synth_cells,41539
fcp_eco1,timed_endpoints,76706
fcp_eco1,wire_length_um,396620
fcp_eco2,bench_beats_after_lane_ready_low,11
fcp_eco2,bench_cell_allocations,1398
fcp_eco2,bench_credit_latency_ns,5.407
fcp_eco2,bench_cut_through_latency_ns,20.129
fcp_eco2,bench_cycles,23018
fcp_eco2,bench_rate_switch_ns,13.99
fcp_eco2,bench_register_access_cycles,7
fcp_eco2,bench_rx_words_per_link_cycle,1
fcp_eco2,bench_xbar_words_per_core_cycle,1
fcp_eco2,cell_area_um2,7531.63
fcp_eco2,core_area_um2,34110.2
fcp_eco2,die_area_um2,34977.1
fcp_eco2,excepted_endpoints,3976
fcp_eco2,exceptions,30
fcp_eco2,hold_slack_ns,0.004356
fcp_eco2,max_delays_ns,0.94118
fcp_eco2,period_ns,0.94118
fcp_eco2,power_mw,61.8202
fcp_eco2,setup_slack_ns,0.033012
fcp_eco2,synth_cells,41771
fcp_eco2,timed_endpoints,78930
fcp_eco2,wire_length_um,434096
fcp_release14,bench_beats_after_lane_ready_low,11
fcp_release14,bench_cell_allocations,1398
fcp_release14,bench_credit_latency_ns,5.611
fcp_release14,bench_cut_through_latency_ns,20.214
fcp_release14,bench_cycles,22967
fcp_release14,bench_rate_switch_ns,23.408
fcp_release14,bench_register_access_cycles,7
fcp_release14,bench_rx_words_per_link_cycle,1
fcp_release14,bench_xbar_words_per_core_cycle,1
fcp_release14,cell_area_um2,9958.59
fcp_release14,core_area_um2,34110.2
fcp_release14,die_area_um2,34977.1
fcp_release14,excepted_endpoints,4068
fcp_release14,exceptions,30
fcp_release14,hold_slack_ns,0.01733
fcp_release14,max_delays_ns,0.94118
fcp_release14,period_ns,0.94118
fcp_release14,power_mw,64.6548
fcp_release14,setup_slack_ns,0.029387
fcp_release14,synth_cells,54201
fcp_release14,timed_endpoints,99118
fcp_release14,wire_length_um,574020
