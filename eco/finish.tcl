# EVENTS on the spare cells: final database and netlist

source [file join [file dirname [info script]] .. flow read_design.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Read the spliced layout
read_def $eco_dir/final/$top.def
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Check the layout
check_placement
check_antennas

# Write the final database and views
write_db $eco_dir/8_eco.odb
file copy -force $eco_dir/final/$top.def $eco_dir/8_eco.def
write_verilog $eco_dir/final/$top.v
write_sdc $eco_dir/final/$top.sdc
puts "finish_eco: wrote $eco_dir/8_eco.odb and $eco_dir/final/$top.v"
