name,figure,value
echidna_ce,bench_bits_per_kcycle,16000
echidna_ce,bench_sboxes,4
echidna_ce,cell_area_um2,535566
echidna_ce,core_area_um2,3.0933e+06
echidna_ce,die_area_um2,1.4821e+07
echidna_ce,excepted_endpoints,10962
echidna_ce,exceptions,16
echidna_ce,hold_slack_ns,0.090474
echidna_ce,max_delays_ns,10
echidna_ce,period_ns,10
echidna_ce,power_mw,269.88
echidna_ce,setup_slack_ns,1.33909
echidna_ce,synth_cells,15646
echidna_ce,throughput_per_sbox,4000
echidna_ce,timed_endpoints,33492
echidna_ce,wire_length_um,3.64397e+06
echidna_lane,bench_cycles,4307
echidna_lane,bench_lane_alarms,6
echidna_lane,bench_lane_bits_per_kcycle,4000
echidna_lane,bench_lane_blocks_during_key_load,4
echidna_lane,bench_lane_cycles_per_block,32
echidna_lane,bench_lane_key_load_cycles,177
echidna_lane,bench_lane_latency_cycles,164
echidna_lane,bench_lane_split_bits_consumed,36864
echidna_lane,bench_lane_split_bits_supplied,42872
echidna_lane,cell_area_um2,713050
echidna_lane,core_area_um2,1.65355e+06
echidna_lane,die_area_um2,1.71526e+06
echidna_lane,excepted_endpoints,0
echidna_lane,exceptions,4
echidna_lane,hold_slack_ns,0.053503
echidna_lane,period_ns,10
echidna_lane,power_mw,61.8983
echidna_lane,setup_slack_ns,0.213035
echidna_lane,synth_cells,27667
echidna_lane,timed_endpoints,37620
echidna_lane,wire_length_um,4.31509e+06
