name,figure,value
aln,bench_cycles,139859
aln,bench_tile_cycles,32864
aln,cell_area_um2,10816
aln,core_area_um2,29349.5
aln,die_area_um2,32741.9
aln,excepted_endpoints,236
aln,exceptions,14
aln,hold_slack_ns,0.019072
aln,max_delays_ns,1
aln,period_ns,1
aln,power_mw,87.5077
aln,setup_slack_ns,0.030803
aln,synth_cells,59464
aln,timed_endpoints,58788
aln,wire_length_um,462564
aln_eco,bench_cycles,139891
aln_eco,bench_tile_cycles,32864
aln_eco,cell_area_um2,10816
aln_eco,core_area_um2,29349.5
aln_eco,die_area_um2,32741.9
aln_eco,excepted_endpoints,236
aln_eco,exceptions,14
aln_eco,hold_slack_ns,0.019072
aln_eco,max_delays_ns,1
aln_eco,period_ns,1
aln_eco,power_mw,87.5064
aln_eco,setup_slack_ns,0.030803
aln_eco,synth_cells,59657
aln_eco,timed_endpoints,58796
aln_eco,wire_length_um,463083
