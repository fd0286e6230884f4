name,figure,value
echidna_lane,bench_cycles,4307
echidna_lane,bench_lane_alarms,6
echidna_lane,bench_lane_bits_per_kcycle,4000
echidna_lane,bench_lane_blocks_during_key_load,4
echidna_lane,bench_lane_cycles_per_block,32
echidna_lane,bench_lane_key_load_cycles,177
echidna_lane,bench_lane_latency_cycles,164
echidna_lane,bench_lane_split_bits_consumed,36864
echidna_lane,bench_lane_split_bits_supplied,42872
echidna_lane,cell_area_um2,708175
echidna_lane,core_area_um2,1.65355e+06
echidna_lane,die_area_um2,1.71526e+06
echidna_lane,excepted_endpoints,0
echidna_lane,exceptions,4
echidna_lane,hold_slack_ns,0.056869
echidna_lane,period_ns,10
echidna_lane,power_mw,60.9384
echidna_lane,setup_slack_ns,0.11487
echidna_lane,synth_cells,27667
echidna_lane,timed_endpoints,37620
echidna_lane,wire_length_um,4.26574e+06
