# Parasitics of a routed stage for timing repair

# Extract with OpenROAD's own engine, as sign-off does. The router's own
# extraction read hold at FF 3.8 ps better than sign-off at the median macro
# pin and up to 7.3 ps better, so the ECO repaired to a figure that sign-off
# did not see.
source [file join [file dirname [info script]] settings.tcl]
set stage $::env(STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Give the vias the platform's resistance, which the rules leave out
# One library sets the units that the platform's values are given in.
read_liberty [lindex [corner_libs SS] end]
source $platform_dir/setRC.tcl

# Extract the one model of the rules, for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${stage}_rc.spef
puts "extract: wrote $build_dir/${stage}_rc.spef"
