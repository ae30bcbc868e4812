name,figure,value
bft,bench_refine_cycles,4743
bft,bench_sample_overflows,0
bft,cell_area_um2,12434.9
bft,core_area_um2,41810.3
bft,die_area_um2,42701.9
bft,excepted_endpoints,836
bft,exceptions,22
bft,hold_slack_ns,0.008023
bft,max_delays_ns,1
bft,period_ns,1
bft,power_mw,40.4095
bft,setup_slack_ns,0.084451
bft,synth_cells,71740
bft,timed_endpoints,62818
bft,wire_length_um,492515
