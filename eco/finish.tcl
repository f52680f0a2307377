# EVENTS on the spare cells: final database and netlist

source [file join [file dirname [info script]] .. flow read_design.tcl]
source [file join [file dirname [info script]] settings.tcl]

# Read the spliced layout
# The DEF carries no core area, so the base's is set again, or the core
# would be taken from the rows alone.
read_def $eco_dir/final/$top.def
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set margin [expr {round($core_margin * $dbu)}]
$block setCoreArea [odb::Rect $margin $margin [expr {$margin + round($core_width * $dbu)}] [expr {$margin + round($core_height * $dbu)}]]
set core [$block getCoreArea]
puts [format "finish_eco: core (%.3f, %.3f) to (%.3f, %.3f) um" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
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
