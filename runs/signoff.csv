name,figure,value
bft,bench_refine_cycles,4743
bft,bench_sample_overflows,0
bft,cell_area_um2,12644.9
bft,core_area_um2,41810.3
bft,die_area_um2,42701.9
bft,excepted_endpoints,836
bft,exceptions,22
bft,hold_slack_ns,0.006579
bft,max_delays_ns,1
bft,period_ns,1
bft,power_mw,40.661
bft,setup_slack_ns,0.10353
bft,synth_cells,71740
bft,timed_endpoints,63002
bft,wire_length_um,493383
bft_c,bench_refine_cycles,4742
bft_c,bench_sample_overflows,0
bft_c,cell_area_um2,12592.7
bft_c,core_area_um2,33338.4
bft_c,die_area_um2,34135
bft_c,excepted_endpoints,836
bft_c,exceptions,22
bft_c,hold_slack_ns,0.007548
bft_c,max_delays_ns,1
bft_c,period_ns,1
bft_c,power_mw,40.6191
bft_c,setup_slack_ns,0.076154
bft_c,synth_cells,71731
bft_c,timed_endpoints,63010
bft_c,wire_length_um,444429
bft_cw,bench_refine_cycles,4742
bft_cw,bench_sample_overflows,0
bft_cw,cell_area_um2,12660.2
bft_cw,core_area_um2,33338.4
bft_cw,die_area_um2,34135
bft_cw,excepted_endpoints,836
bft_cw,exceptions,22
bft_cw,hold_slack_ns,0.008822
bft_cw,max_delays_ns,1
bft_cw,period_ns,1
bft_cw,power_mw,39.6579
bft_cw,setup_slack_ns,0.073116
bft_cw,synth_cells,72018
bft_cw,timed_endpoints,62878
bft_cw,wire_length_um,429949
bft_rev1,bench_refine_cycles,4742
bft_rev1,bench_sample_overflows,0
bft_rev1,cell_area_um2,12644.9
bft_rev1,core_area_um2,41810.3
bft_rev1,die_area_um2,42701.9
bft_rev1,excepted_endpoints,836
bft_rev1,exceptions,22
bft_rev1,hold_slack_ns,0.006573
bft_rev1,max_delays_ns,1
bft_rev1,period_ns,1
bft_rev1,power_mw,40.6468
bft_rev1,setup_slack_ns,0.104243
bft_rev1,synth_cells,71679
bft_rev1,timed_endpoints,63008
bft_rev1,wire_length_um,495702
