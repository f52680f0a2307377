# Franeker-ALN functional mode

source /opt/signoff/sdc.tcl

# Grade
# The level gives the core_clk period and the bound on every crossing, in ps:
# 1000 for aln and 833 for the 1.2 GHz grade aln_1g2.
set core_period $::env(CORE_PERIOD_PS)
set crossing_bound $::env(CROSSING_BOUND_PS)

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# cfg_clk
set cfg_period 4000
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks cfg_clk]

# Bound every crossing between the two clocks by the faster period, so that
# the two-flop synchronisers and the held address, data and read data stay
# within one core_clk cycle. The clocks are asynchronous and hold is
# meaningless across them.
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

# Hold scan_en low, because the chains only shift in the scan mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {w_pix_ready e_res_valid e_res_data[*]}]
set_load 10 [get_ports {n_edge_ready s_cfg_ack s_cfg_rdata[*] scan_out[*]}]

# Bound the reset inputs like a crossing. Both are asynchronous to every
# clock and pass a two-stage synchroniser in each domain that they reach.
set reset_ports [get_ports {core_rst_n cfg_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Port budgets count from the mean clock arrival at the registers.
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# West, pixel stream
set pixel_inputs [get_ports {w_pix_valid w_pix_data[*] w_pix_last}]
set_input_delay {*}$core_edge -max 400 $pixel_inputs
set_input_delay {*}$core_edge -min 0 $pixel_inputs
set_output_delay {*}$core_edge -max 400 [get_ports w_pix_ready]
set_output_delay {*}$core_edge -min 0 [get_ports w_pix_ready]

# North, edge records
set edge_inputs [get_ports {n_edge_valid n_edge_data[*] n_edge_last}]
set_input_delay {*}$core_edge -max 550 $edge_inputs
set_input_delay {*}$core_edge -min 0 $edge_inputs
set_output_delay {*}$core_edge -max 550 [get_ports n_edge_ready]
set_output_delay {*}$core_edge -min 0 [get_ports n_edge_ready]

# East, results
set result_outputs [get_ports {e_res_valid e_res_data[*]}]
set_input_delay {*}$core_edge -max 450 [get_ports e_res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports e_res_ready]
set_output_delay {*}$core_edge -max 450 $result_outputs
set_output_delay {*}$core_edge -min 0 $result_outputs

# South, register port at 40% of cfg_clk
set register_budget [expr {0.40 * $cfg_period}]
set register_inputs [get_ports {s_cfg_req s_cfg_write s_cfg_addr[*] s_cfg_wdata[*]}]
set register_outputs [get_ports {s_cfg_ack s_cfg_rdata[*]}]
set_input_delay {*}$cfg_edge -max $register_budget $register_inputs
set_input_delay {*}$cfg_edge -min 0 $register_inputs
set_output_delay {*}$cfg_edge -max $register_budget $register_outputs
set_output_delay {*}$cfg_edge -min 0 $register_outputs

# South, scan chains at rest
# The chain ports carry nothing while scan_en is low. They keep a delay on
# the clock of their chain (chain 15 on cfg_clk) so that no port is left
# untimed, at 40% of its period like the register port.
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chain_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_chain_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 400 $core_chain_inputs
set_input_delay {*}$core_edge -min 0 $core_chain_inputs
set_output_delay {*}$core_edge -max 400 $core_chain_outputs
set_output_delay {*}$core_edge -min 0 $core_chain_outputs
set_input_delay {*}$cfg_edge -max $register_budget [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_edge -max $register_budget [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[15]}]
