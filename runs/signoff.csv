name,figure,value
echidna_ce,bench_bits_per_kcycle,16000
echidna_ce,bench_sboxes,4
echidna_ce,cell_area_um2,527041
echidna_ce,core_area_um2,3.0933e+06
echidna_ce,die_area_um2,1.4821e+07
echidna_ce,excepted_endpoints,10962
echidna_ce,exceptions,16
echidna_ce,hold_slack_ns,0.059859
echidna_ce,max_delays_ns,10
echidna_ce,period_ns,10
echidna_ce,power_mw,270.031
echidna_ce,setup_slack_ns,1.0912
echidna_ce,synth_cells,15667
echidna_ce,throughput_per_sbox,4000
echidna_ce,timed_endpoints,33492
echidna_ce,wire_length_um,3.63839e+06
echidna_ce_eco,bench_bits_per_kcycle,16000
echidna_ce_eco,bench_sboxes,4
echidna_ce_eco,cell_area_um2,558331
echidna_ce_eco,core_area_um2,3.0933e+06
echidna_ce_eco,die_area_um2,1.4821e+07
echidna_ce_eco,excepted_endpoints,10962
echidna_ce_eco,exceptions,16
echidna_ce_eco,hold_slack_ns,0.097872
echidna_ce_eco,max_delays_ns,10
echidna_ce_eco,period_ns,10
echidna_ce_eco,power_mw,287.293
echidna_ce_eco,setup_slack_ns,0.850813
echidna_ce_eco,synth_cells,15667
echidna_ce_eco,throughput_per_sbox,4000
echidna_ce_eco,timed_endpoints,33492
echidna_ce_eco,wire_length_um,3.73236e+06
echidna_ce_egress_eco,bench_bits_per_kcycle,16000
echidna_ce_egress_eco,bench_sboxes,4
echidna_ce_egress_eco,cell_area_um2,570304
echidna_ce_egress_eco,core_area_um2,3.0933e+06
echidna_ce_egress_eco,die_area_um2,1.4821e+07
echidna_ce_egress_eco,excepted_endpoints,11300
echidna_ce_egress_eco,exceptions,16
echidna_ce_egress_eco,hold_slack_ns,0.100279
echidna_ce_egress_eco,max_delays_ns,10
echidna_ce_egress_eco,period_ns,10
echidna_ce_egress_eco,power_mw,288.402
echidna_ce_egress_eco,setup_slack_ns,0.849977
echidna_ce_egress_eco,synth_cells,15817
echidna_ce_egress_eco,throughput_per_sbox,4000
echidna_ce_egress_eco,timed_endpoints,34498
echidna_ce_egress_eco,wire_length_um,3.7588e+06
echidna_ce_rate_eco,bench_bits_per_kcycle,16000
echidna_ce_rate_eco,bench_sboxes,4
echidna_ce_rate_eco,cell_area_um2,570304
echidna_ce_rate_eco,core_area_um2,3.0933e+06
echidna_ce_rate_eco,die_area_um2,1.4821e+07
echidna_ce_rate_eco,excepted_endpoints,11300
echidna_ce_rate_eco,exceptions,16
echidna_ce_rate_eco,hold_slack_ns,0.09141
echidna_ce_rate_eco,max_delays_ns,10
echidna_ce_rate_eco,period_ns,10
echidna_ce_rate_eco,power_mw,288.243
echidna_ce_rate_eco,setup_slack_ns,0.849936
echidna_ce_rate_eco,synth_cells,15856
echidna_ce_rate_eco,throughput_per_sbox,4000
echidna_ce_rate_eco,timed_endpoints,34498
echidna_ce_rate_eco,wire_length_um,3.7588e+06
echidna_ce_sbox,bench_bits_per_kcycle,16000
echidna_ce_sbox,bench_sboxes,4
echidna_ce_sbox,cell_area_um2,591240
echidna_ce_sbox,core_area_um2,3.0933e+06
echidna_ce_sbox,die_area_um2,1.4821e+07
echidna_ce_sbox,excepted_endpoints,11260
echidna_ce_sbox,exceptions,16
echidna_ce_sbox,hold_slack_ns,0.150065
echidna_ce_sbox,max_delays_ns,10
echidna_ce_sbox,period_ns,10
echidna_ce_sbox,power_mw,283.116
echidna_ce_sbox,setup_slack_ns,0.958488
echidna_ce_sbox,synth_cells,16171
echidna_ce_sbox,throughput_per_sbox,4000
echidna_ce_sbox,timed_endpoints,35298
echidna_ce_sbox,wire_length_um,3.77016e+06
echidna_lane,bench_cycles,4307
echidna_lane,bench_lane_alarms,6
echidna_lane,bench_lane_bits_per_kcycle,4000
echidna_lane,bench_lane_blocks_during_key_load,4
echidna_lane,bench_lane_cycles_per_block,32
echidna_lane,bench_lane_key_load_cycles,177
echidna_lane,bench_lane_latency_cycles,164
echidna_lane,bench_lane_split_bits_consumed,36864
echidna_lane,bench_lane_split_bits_supplied,42872
echidna_lane,cell_area_um2,715242
echidna_lane,core_area_um2,1.65355e+06
echidna_lane,die_area_um2,1.71526e+06
echidna_lane,excepted_endpoints,0
echidna_lane,exceptions,4
echidna_lane,hold_slack_ns,0.030328
echidna_lane,period_ns,10
echidna_lane,power_mw,62.1496
echidna_lane,setup_slack_ns,0.16502
echidna_lane,synth_cells,27667
echidna_lane,timed_endpoints,37620
echidna_lane,wire_length_um,4.32581e+06
echidna_lane_eco,bench_cycles,4307
echidna_lane_eco,bench_lane_alarms,6
echidna_lane_eco,bench_lane_bits_per_kcycle,4000
echidna_lane_eco,bench_lane_blocks_during_key_load,4
echidna_lane_eco,bench_lane_cycles_per_block,32
echidna_lane_eco,bench_lane_key_load_cycles,177
echidna_lane_eco,bench_lane_latency_cycles,164
echidna_lane_eco,bench_lane_split_bits_consumed,36864
echidna_lane_eco,bench_lane_split_bits_supplied,42872
echidna_lane_eco,cell_area_um2,778100
echidna_lane_eco,core_area_um2,1.65355e+06
echidna_lane_eco,die_area_um2,1.71526e+06
echidna_lane_eco,excepted_endpoints,0
echidna_lane_eco,exceptions,4
echidna_lane_eco,hold_slack_ns,0.043916
echidna_lane_eco,period_ns,10
echidna_lane_eco,power_mw,66.2874
echidna_lane_eco,setup_slack_ns,0.087407
echidna_lane_eco,synth_cells,27667
echidna_lane_eco,timed_endpoints,37620
echidna_lane_eco,wire_length_um,4.40582e+06
echidna_lane_rate_eco,bench_cycles,5402
echidna_lane_rate_eco,bench_lane_accept_gap_max,173
echidna_lane_rate_eco,bench_lane_accept_gap_min,28
echidna_lane_rate_eco,bench_lane_accepts_after_input_gap,3
echidna_lane_rate_eco,bench_lane_accepts_after_withheld_turn,0
echidna_lane_rate_eco,bench_lane_accepts_at_cap,30
echidna_lane_rate_eco,bench_lane_accepts_on_spares,71
echidna_lane_rate_eco,bench_lane_alarms,6
echidna_lane_rate_eco,bench_lane_bits_per_kcycle,4004
echidna_lane_rate_eco,bench_lane_block_gap_max,36
echidna_lane_rate_eco,bench_lane_block_gap_min,28
echidna_lane_rate_eco,bench_lane_blocks_during_key_load,4
echidna_lane_rate_eco,bench_lane_cycles_per_block,31
echidna_lane_rate_eco,bench_lane_held_bytes_max,36
echidna_lane_rate_eco,bench_lane_key_load_cycles,177
echidna_lane_rate_eco,bench_lane_late_mask_rises,0
echidna_lane_rate_eco,bench_lane_latency_cycles,164
echidna_lane_rate_eco,bench_lane_mask_bytes_dropped,547
echidna_lane_rate_eco,bench_lane_pause_cycles,33
echidna_lane_rate_eco,bench_lane_slot_waits,69
echidna_lane_rate_eco,bench_lane_split_bits_consumed,36864
echidna_lane_rate_eco,bench_lane_split_bits_dropped,4352
echidna_lane_rate_eco,bench_lane_split_bits_supplied,41504
echidna_lane_rate_eco,bench_lane_steady_cycles,4032
echidna_lane_rate_eco,bench_lane_steady_cycles_after_pause,546
echidna_lane_rate_eco,bench_lane_withheld_turns,39
echidna_lane_rate_eco,cell_area_um2,783010
echidna_lane_rate_eco,core_area_um2,1.65355e+06
echidna_lane_rate_eco,die_area_um2,1.71526e+06
echidna_lane_rate_eco,excepted_endpoints,0
echidna_lane_rate_eco,exceptions,4
echidna_lane_rate_eco,hold_slack_ns,0.011939
echidna_lane_rate_eco,period_ns,10
echidna_lane_rate_eco,power_mw,66.2463
echidna_lane_rate_eco,setup_slack_ns,0.062332
echidna_lane_rate_eco,synth_cells,27852
echidna_lane_rate_eco,timed_endpoints,37832
echidna_lane_rate_eco,wire_length_um,4.44459e+06
echidna_lane_sbox,bench_cycles,5402
echidna_lane_sbox,bench_lane_accept_gap_max,173
echidna_lane_sbox,bench_lane_accept_gap_min,28
echidna_lane_sbox,bench_lane_accepts_after_input_gap,3
echidna_lane_sbox,bench_lane_accepts_after_withheld_turn,0
echidna_lane_sbox,bench_lane_accepts_at_cap,30
echidna_lane_sbox,bench_lane_accepts_on_spares,71
echidna_lane_sbox,bench_lane_alarms,6
echidna_lane_sbox,bench_lane_bits_per_kcycle,4004
echidna_lane_sbox,bench_lane_block_gap_max,36
echidna_lane_sbox,bench_lane_block_gap_min,28
echidna_lane_sbox,bench_lane_blocks_during_key_load,4
echidna_lane_sbox,bench_lane_cycles_per_block,31
echidna_lane_sbox,bench_lane_held_bytes_max,36
echidna_lane_sbox,bench_lane_key_load_cycles,177
echidna_lane_sbox,bench_lane_late_mask_rises,0
echidna_lane_sbox,bench_lane_latency_cycles,164
echidna_lane_sbox,bench_lane_mask_bytes_dropped,547
echidna_lane_sbox,bench_lane_open_load_pauses,0
echidna_lane_sbox,bench_lane_open_load_turns,0
echidna_lane_sbox,bench_lane_paced_key_load_cycles,752
echidna_lane_sbox,bench_lane_paced_key_load_pause_cycles,714
echidna_lane_sbox,bench_lane_paced_load_open_pauses,13
echidna_lane_sbox,bench_lane_paced_load_open_turns,29
echidna_lane_sbox,bench_lane_pause_cycles,33
echidna_lane_sbox,bench_lane_slot_waits,69
echidna_lane_sbox,bench_lane_split_bits_consumed,36864
echidna_lane_sbox,bench_lane_split_bits_dropped,4352
echidna_lane_sbox,bench_lane_split_bits_supplied,41504
echidna_lane_sbox,bench_lane_steady_cycles,4032
echidna_lane_sbox,bench_lane_steady_cycles_after_pause,546
echidna_lane_sbox,bench_lane_withheld_turns,46
echidna_lane_sbox,cell_area_um2,781003
echidna_lane_sbox,core_area_um2,1.65355e+06
echidna_lane_sbox,die_area_um2,1.71526e+06
echidna_lane_sbox,excepted_endpoints,0
echidna_lane_sbox,exceptions,4
echidna_lane_sbox,hold_slack_ns,0.025799
echidna_lane_sbox,period_ns,10
echidna_lane_sbox,power_mw,64.7145
echidna_lane_sbox,setup_slack_ns,0.556565
echidna_lane_sbox,synth_cells,28061
echidna_lane_sbox,timed_endpoints,37790
echidna_lane_sbox,wire_length_um,4.06651e+06
