# Routed layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "$build_dir/final/$top.def"}]

# Read the layout as DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Show cells, macros and signal wires without the supply grid or fillers
set display {
  {Nets/Power false}
  {Nets/Ground false}
  {Layers/M8 false}
  {Layers/M9 false}
  {Instances/Physical/* false}
  {Misc/Instances/Names false}
}
set options {}
foreach option $display {
  lappend options -display_option $option
}

# Save the full view and a small copy
save_image -resolution 0.1 {*}$options [file normalize $build_dir/final.png]
save_image -resolution 0.45 {*}$options [file normalize $build_dir/final_small.png]
puts "picture: wrote $build_dir/final.png and $build_dir/final_small.png"
