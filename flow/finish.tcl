# Final database and parasitics

source [file join [file dirname [info script]] read_design.tcl]

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Check the routed layout
check_placement
check_antennas

# Write the final views before extraction
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# Extract parasitics for both corners
# The kit has one set of extraction rules, so both corners read the same file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# Report timing at each corner
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format full_clock_expanded -digits 3
  report_checks -path_delay min -scenes $corner -digits 3
}
report_tns -digits 3
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
  puts [format "finish: %s setup %.1f ps, hold %.1f ps" $corner [corner_slack max $corner] [corner_slack min $corner]]
}
report_design_area
