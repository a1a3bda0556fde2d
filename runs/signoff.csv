name,figure,value
evb,bench_cycles,5324
evb,bench_fill_hits_per_cycle,1.999
evb,bench_hits_per_cycle,2.005
evb,bench_latency_cycles,9
evb,bench_store_hits_at_overflow,4096
evb,bench_words_per_cycle,1
evb,cell_area_um2,1.00053e+06
evb,core_area_um2,5.1129e+06
evb,die_area_um2,5.22751e+06
evb,excepted_endpoints,258
evb,exceptions,18
evb,hold_slack_ns,0.064135
evb,max_delays_ns,12.5
evb,period_ns,12.5
evb,power_mw,127.891
evb,setup_slack_ns,1.88389
evb,synth_cells,54969
evb,timed_endpoints,42259
evb,wire_length_um,7.89658e+06
