name,figure,value
bft,bench_refine_cycles,4742
bft,bench_sample_overflows,0
bft,cell_area_um2,12336.5
bft,core_area_um2,41810.3
bft,die_area_um2,42701.9
bft,excepted_endpoints,836
bft,exceptions,22
bft,hold_slack_ns,0.007823
bft,max_delays_ns,1.176
bft,period_ns,1.176
bft,power_mw,39.1262
bft,setup_slack_ns,0.115828
bft,synth_cells,70324
bft,timed_endpoints,62818
bft,wire_length_um,486858
