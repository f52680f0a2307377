name,figure,value
aln,bench_cycles,139891
aln,bench_tile_cycles,32864
aln,cell_area_um2,10796.7
aln,core_area_um2,29349.5
aln,die_area_um2,32741.9
aln,excepted_endpoints,236
aln,exceptions,14
aln,hold_slack_ns,0.019099
aln,max_delays_ns,1
aln,period_ns,1
aln,power_mw,72.1155
aln,setup_slack_ns,0.050118
aln,synth_cells,59305
aln,timed_endpoints,59772
aln,wire_length_um,463614
aln_1g2,bench_cycles,139980
aln_1g2,bench_tile_cycles,32864
aln_1g2,cell_area_um2,11110.7
aln_1g2,core_area_um2,29349.5
aln_1g2,die_area_um2,32741.9
aln_1g2,excepted_endpoints,236
aln_1g2,exceptions,14
aln_1g2,hold_slack_ns,0.019105
aln_1g2,max_delays_ns,0.833
aln_1g2,period_ns,0.833
aln_1g2,power_mw,82.3758
aln_1g2,setup_slack_ns,0.021798
aln_1g2,synth_cells,63585
aln_1g2,timed_endpoints,59780
aln_1g2,wire_length_um,462180
aln_wide,bench_cycles,139891
aln_wide,bench_tile_cycles,32864
aln_wide,cell_area_um2,10775.3
aln_wide,core_area_um2,31195.1
aln_wide,die_area_um2,32753.2
aln_wide,die_aspect,1.29508
aln_wide,excepted_endpoints,236
aln_wide,exceptions,14
aln_wide,hold_slack_ns,0.019097
aln_wide,max_delays_ns,1
aln_wide,period_ns,1
aln_wide,power_mw,71.9691
aln_wide,setup_slack_ns,0.046815
aln_wide,synth_cells,59305
aln_wide,timed_endpoints,59772
aln_wide,wire_length_um,476752
