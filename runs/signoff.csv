name,figure,value
evb,bench_cycles,5328
evb,bench_fill_hits_per_cycle,1.999
evb,bench_hits_per_cycle,2.005
evb,bench_latency_cycles,9
evb,bench_store_hits_at_overflow,4096
evb,bench_store_hits_at_wait,4032
evb,bench_words_per_cycle,1
evb,cell_area_um2,912769
evb,core_area_um2,5.23314e+06
evb,die_area_um2,5.34756e+06
evb,excepted_endpoints,264
evb,exceptions,18
evb,hold_slack_ns,0.12085
evb,max_delays_ns,12.5
evb,period_ns,12.5
evb,power_mw,137.695
evb,setup_slack_ns,1.12389
evb,synth_cells,59788
evb,timed_endpoints,46226
evb,wire_length_um,5.85997e+06
evb_narrow,bench_cycles,5328
evb_narrow,bench_fill_hits_per_cycle,1.999
evb_narrow,bench_hits_per_cycle,2.005
evb_narrow,bench_latency_cycles,9
evb_narrow,bench_store_hits_at_overflow,4096
evb_narrow,bench_store_hits_at_wait,4032
evb_narrow,bench_words_per_cycle,1
evb_narrow,cell_area_um2,913183
evb_narrow,core_area_um2,4.9377e+06
evb_narrow,die_area_um2,5.04717e+06
evb_narrow,excepted_endpoints,264
evb_narrow,exceptions,18
evb_narrow,hold_slack_ns,0.102191
evb_narrow,max_delays_ns,12.5
evb_narrow,period_ns,12.5
evb_narrow,power_mw,137.46
evb_narrow,setup_slack_ns,1.12278
evb_narrow,synth_cells,59788
evb_narrow,timed_endpoints,46226
evb_narrow,wire_length_um,5.81719e+06
