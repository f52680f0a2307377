# Routing

source [file join [file dirname [info script]] read_design.tcl]

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Reserve capacity by layer
# M2 and M3 carry the pin access of the dense register rows and the macro
# pin escapes, so they keep more room than the upper layers.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Route globally and stop on any overflow
global_route -congestion_iterations 60 \
  -congestion_report_file $build_dir/5_route_congestion.rpt

# Repair timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $scan_hold_margin $setup_margin
detailed_placement
check_placement

# Route again where cells moved
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
write_db $build_dir/5_1_grt.odb

# Report timing at global route
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -digits 3
  report_checks -path_delay min -scenes $corner -digits 3
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "route: global route setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# Stop before detailed routing unless timing is nearly met
# Detailed routing takes most of the run, so a miss that the ECO does not
# make up is mended earlier.
if {$setup_slack < $route_slack_floor || $hold_slack < $route_slack_floor} {
  error "route: timing at global route is short of $route_slack_floor ps"
}

# Repair antennas on the global routes
repair_antennas -iterations 5 -ratio_margin 20

# Route in detail
set drc_report $build_dir/5_route_drc.rpt
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $drc_report \
  -droute_end_iter 64 \
  -verbose 0
check_antennas

# Fill the rows and join the new cells to the supplies
filler_placement {FILLER* DECAP*}
global_connect
check_placement

# Save before extraction, which drops the router's patches
write_db $build_dir/5_route.odb
write_def $build_dir/5_route.def

# Stop on any marker that the router left
set handle [open $drc_report]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "route: $markers routing violations"
if {$markers > 0} {
  error "route: detailed routing left $markers violations, see $drc_report"
}
