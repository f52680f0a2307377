# Floorplan

source [file join [file dirname [info script]] read_design.tcl]

read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Size the die from the core
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Restrict routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# Insert taps and cut rows at the macros
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

source $flow_dir/pdn.tcl
source $flow_dir/scan_swap.tcl

# Report the outline
set block [ord::get_db_block]
set core [$block getCoreArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]
report_design_area

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
