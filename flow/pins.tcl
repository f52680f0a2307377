# Pin placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Put the clocks and resets at the south centre
set centre [expr {$die_width / 2.0}]
set clock_pins {core_rst_n core_clk cfg_clk cfg_rst_n}
set pin_step 1.008
set x [expr {$centre - 1.5 * $pin_step}]
foreach name $clock_pins {
  set x_track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x_track 0.042] -pin_size {0.024 0.084}
  set x [expr {$x + $pin_step}]
}

# Pixel stream on the west edge, beside the lanes
set eb0_box [[dict get $edge_banks 0] getBBox]
set eb1_box [[dict get $edge_banks 1] getBBox]
if {$macro_arrangement eq "column"} {
  set lb_bottom [expr {$core_margin + 8.0}]
  set west_top [expr {$die_height - $core_margin}]

  # Edge records over both edge banks and the pairing channel between them
  set north_left [expr {[$eb0_box xMin] / double($dbu)}]
  set north_right [expr {[$eb1_box xMax] / double($dbu)}]
} else {
  # The span of the first line-buffer column, which the lanes face
  set lb_bottom [expr {[[[dict get $line_buffers 0] getBBox] yMin] / double($dbu)}]
  set west_top [expr {[[[dict get $line_buffers 2] getBBox] yMax] / double($dbu)}]

  # Edge records over the pairing channel, where the loader stands
  set north_left [expr {[$eb0_box xMax] / double($dbu)}]
  set north_right [expr {[$eb1_box xMin] / double($dbu)}]
}
set_io_pin_constraint -pin_names [get_ports {w_pix_*}] \
  -region left:[format %.2f $lb_bottom]-[format %.2f $west_top]

# Edge records on the north edge
set_io_pin_constraint -pin_names [get_ports {n_edge_*}] \
  -region top:[format %.2f $north_left]-[format %.2f $north_right]

# Results on the east edge, under EB1 beside the refit engine
set east_top [expr {[$eb1_box yMin] / double($dbu) - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports {e_res_*}] \
  -region right:[format %.2f $core_margin]-[format %.2f $east_top]

# Register port west of the clocks and scan east of them
set south_gap 4.0
set_io_pin_constraint -pin_names [get_ports {s_cfg_*}] \
  -region bottom:[format %.2f $core_margin]-[format %.2f [expr {$centre - $south_gap}]]
set_io_pin_constraint -pin_names [get_ports {scan_*}] \
  -region bottom:[format %.2f [expr {$centre + $south_gap}]]-[format %.2f [expr {$die_width - $core_margin}]]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $core_margin -min_distance 2 -min_distance_in_tracks
