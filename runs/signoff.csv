name,figure,value
bft,bench_refine_cycles,4742
bft,bench_sample_overflows,0
bft,cell_area_um2,12571.4
bft,core_area_um2,41810.3
bft,die_area_um2,42701.9
bft,excepted_endpoints,836
bft,exceptions,22
bft,hold_slack_ns,0.008515
bft,max_delays_ns,1.176
bft,period_ns,1.176
bft,power_mw,67.9054
bft,setup_slack_ns,0.110819
bft,synth_cells,72957
bft,timed_endpoints,62312
bft,wire_length_um,495013
