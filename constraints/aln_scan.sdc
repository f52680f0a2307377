# Franeker-ALN scan shift mode

source /opt/signoff/sdc.tcl

# Grade
# The level gives the bound on every crossing, in ps: 1000 for aln and 833
# for the 1.2 GHz grade aln_1g2. Both clocks shift at 100 MHz in either.
set crossing_bound $::env(CROSSING_BOUND_PS)

# core_clk from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# cfg_clk from the tester
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# Bound the crossings as in the functional mode. The tester runs the two
# clocks without a fixed phase, and no chain crosses between them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Give the macros a wider derate, because they have a typical view only.
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Hold scan_en high, because this mode only shifts the chains.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Bound the reset inputs like a crossing. cfg_rst_n also reaches the core_clk
# synchroniser, so no single tester clock times it.
set reset_ports [get_ports {core_rst_n cfg_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Port budgets count from the mean clock arrival at the registers.
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]
set tester_budget 3000

# core_clk ports
set core_inputs [get_ports {w_pix_valid w_pix_data[*] w_pix_last n_edge_valid n_edge_data[*] n_edge_last e_res_ready}]
set core_outputs [get_ports {w_pix_ready n_edge_ready e_res_valid e_res_data[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max $tester_budget $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max $tester_budget $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# cfg_clk ports, with chain 15
set cfg_inputs [get_ports {s_cfg_req s_cfg_write s_cfg_addr[*] s_cfg_wdata[*] scan_in[15]}]
set cfg_outputs [get_ports {s_cfg_ack s_cfg_rdata[*] scan_out[15]}]
set_input_delay {*}$cfg_edge -max $tester_budget $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max $tester_budget $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs
