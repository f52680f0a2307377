name,figure,value
aln,bench_cycles,139891
aln,bench_tile_cycles,32864
aln,cell_area_um2,10786.6
aln,core_area_um2,29349.5
aln,die_area_um2,32741.9
aln,excepted_endpoints,236
aln,exceptions,14
aln,hold_slack_ns,0.019152
aln,max_delays_ns,1
aln,period_ns,1
aln,power_mw,72.1737
aln,setup_slack_ns,0.039604
aln,synth_cells,58811
aln,timed_endpoints,58908
aln,wire_length_um,462748
