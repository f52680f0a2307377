name,figure,value
aln,bench_cycles,139471
aln,bench_tile_cycles,32768
aln,cell_area_um2,9928.03
aln,core_area_um2,29349.5
aln,die_area_um2,32741.9
aln,excepted_endpoints,236
aln,exceptions,14
aln,hold_slack_ns,0.011762
aln,max_delays_ns,1
aln,period_ns,1
aln,power_mw,85.3553
aln,setup_slack_ns,0.046711
aln,synth_cells,54541
aln,timed_endpoints,53600
aln,wire_length_um,402393
