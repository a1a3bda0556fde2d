name,figure,value
evb,bench_cycles,5328
evb,bench_fill_hits_per_cycle,1.999
evb,bench_hits_per_cycle,2.005
evb,bench_latency_cycles,9
evb,bench_store_hits_at_overflow,4096
evb,bench_store_hits_at_wait,3978
evb,bench_words_per_cycle,1
evb,cell_area_um2,846776
evb,core_area_um2,5.37524e+06
evb,die_area_um2,5.4942e+06
evb,excepted_endpoints,264
evb,exceptions,18
evb,hold_slack_ns,0.127466
evb,max_delays_ns,12.5
evb,period_ns,12.5
evb,power_mw,132.835
evb,setup_slack_ns,1.23752
evb,synth_cells,55878
evb,timed_endpoints,42896
evb,wire_length_um,5.48672e+06
