# Routed layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]

# Read the layout as DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Show cells, macros and signal wires without the supply grid
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/*" visible true

# Save the full view and a small copy
save_image -resolution 0.05 $build_dir/final.png
save_image -resolution 0.4 $build_dir/final_small.png
puts "picture: wrote $build_dir/final.png and $build_dir/final_small.png"
