# Placement

source [file join [file dirname [info script]] read_design.tcl]

read_db $build_dir/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/slices.tcl

# Place once for wire length to order the scan chains
global_placement -density $place_density -skip_io
source $flow_dir/scan_stitch.tcl

# Place again for timing and routes, from the first placement
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design

# Buffer scan_en with its case analysis lifted, since a constant net gets no slew and so no tree
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set scan_enable_loads [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
puts "place: scan_en drives $scan_enable_loads pins after buffering"
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# Report placed timing at the slow corner and hold at the fast one
estimate_parasitics -placement
report_design_area
set cells 0
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    incr taps
  } else {
    incr cells
  }
}
puts "place: $cells cells placed, besides $taps taps and end caps"
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -digits 3
puts "place: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 3] ps"
puts "place: worst hold slack [sta::format_time [sta::worst_slack_cmd min] 3] ps"
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Estimate congestion on a copy of the routes
check_routability -allow_congestion -report_file $build_dir/3_place_congestion.rpt
