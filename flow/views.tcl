# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# Read one corner only, so its view carries that corner's delays
set view_corner $::env(VIEW_CORNER)
set process [dict get $corner_process $view_corner]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs $process] $macro_libs] {
  read_liberty $lib
}

# Load the final layout and its parasitics
set final_dir $build_dir/final
set views_dir $build_dir/views
file mkdir $views_dir
read_db $build_dir/7_eco.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $final_dir/aln.spef

# Report the clock insertion that the view carries
report_clock_latency -include_internal_latency
puts [format "views: %s core_clk insertion as reported above" $view_corner]

# Write the timing view of this corner
write_timing_model -library_name aln_$view_corner -cell_name aln $views_dir/aln_$view_corner.lib
puts "views: wrote $views_dir/aln_$view_corner.lib"

# Write the abstract once, with the slow session
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/aln.lef
  puts "views: wrote $views_dir/aln.lef"
}
