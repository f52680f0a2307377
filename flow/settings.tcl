# Layout settings by stage

# Level
# aln is the 1.0 GHz block, aln_1g2 its 1.2 GHz grade and aln_wide the
# 1.0 GHz block in an outline at most 160 um tall. The settings that differ
# between them are chosen by level at their stage below.
set level $::env(LEVEL)
set core_period $::env(CORE_PERIOD_PS)
if {$level ni {aln aln_1g2 aln_wide}} {
  error "settings: unknown level $level"
}

# Platform
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [info script]]
set top aln

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_64x64 fakeram_256x64 fakeram7_256x256}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# Corners
set lib_dir $platform_dir/lib/NLDM
proc corner_libs {process} {
  global lib_dir
  set libs {}
  foreach vt {LVT SLVT RVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $libs
}
set corner_process {slow SS fast FF}
set macro_libs [split $::env(MACRO_LIBS)]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* *ASYNC* ICG* SDFL*}

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_margin 2.160
set track_pitch_m4 0.048
set macro_halo 2.000
set macro_gap 1.500

# Outline and macro arrangement by level, the only place where they differ
# (floorplan document, sections Outline and Outline of aln_wide).
# column: the line buffer in one column at the west edge, both candidate
#   banks under EB0 (aln and aln_1g2, the outline of release 1.0).
# ring: the line buffer in two facing columns with the lanes between them in
#   ring order, EB0 and EB1 across the pairing channel, CAND0 under EB0 and
#   CAND1 under EB1 across the refit channel (aln_wide).
# lane_channel is the width between the two line-buffer columns, and the
# output-side registers are placed with the slices, west of CAND0.
switch $level {
  aln - aln_1g2 {
    set core_rows 660
    set core_sites 3242
    set macro_arrangement column
    set pairing_channel 30.000
    set lane_channel 0
    set output_side_registers {}
  }
  aln_wide {
    set core_rows 573
    set core_sites 3734
    set macro_arrangement ring
    set pairing_channel 40.000
    set lane_channel 48.000
    set output_side_registers {u_compactor.out_entry_q u_compactor.class_record_q}
  }
}
set core_width [format %.3f [expr {$core_sites * $site_width}]]
set core_height [format %.3f [expr {$core_rows * $row_height}]]

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing layers
# Route signals from M2 up: router wires on M1 widen the cells' pins over their V0
# cuts and break V0.M1.AUX.3, which stock blocks never show
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}

# Power grid
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set supply_pin_layer M9

# Placement
set place_density 0.50
set scan_chains 16
set scan_chains_core 15
set scan_buffer BUFx2_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
set port_net_limit 10

# Clock tree and routing
# Flops whose pins all keep this much setup slack take the regular Vt
set flop_vt_slack 60

# Repair hold to 25 ps on estimated wires. The direct scan shift paths (QN to
# SI) end up to 5 ps lower once routed and extracted, and the block keeps 20 ps
# at FF for the top, which loses 4 to 6 ps of it when it reads the block flat.
set hold_margin 25

# Order each chain by clock arrival within a leaf, in steps of 0.5 ps, and
# repair the scan inputs to 20 ps. A link inside one leaf then holds about
# 21 ps at FF with no buffer.
set scan_arrival_step 0.5
set scan_hold_margin 20

# Repair setup to 20 ps after the tree and on the global routes, and to
# 28 ps in the ECO. The release target is 25 ps at SS in sign-off, and
# repairs to 0 and 5 ps left the routed block at 12 to 24 ps on the flow's
# extraction, with an extractor path whose capture leaf arrives 45 ps early.
set setup_margin 20

# Stop before detailed routing on a miss beyond 20 ps at global route
# The ECO on the extracted layout gains 30 to 35 ps at 833 ps: a grade run
# at -17.3 ps on the global routes ended the ECO at +16.4 ps, so 2% of the
# grade's period (16.7 ps) would stop a run that closes.
set route_slack_floor -20.0

# Timing ECO on the extracted design
set eco_setup_margin 28
set eco_hold_margin 20
set eco_scan_hold_margin 19

# Floorplan check
set utilization_range {0.45 0.70}
set aspect_limit 1.3
set slice_tolerance_x 2.0
set scan_enable_fanout 64

# Spare cells (the spare-cell plan in the floorplan document)
# One group: role, cell and count. Every input is tied to the group's own
# TIELO, and the group's TIEHI is the constant 1 that a fix may need.
set spare_prefix spare_g
set spare_cells {
  flop  SDFHx1_ASAP7_75t_R  2
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   1
  buf4  BUFx4_ASAP7_75t_L   1
  nand  NAND2x1_ASAP7_75t_L 2
  nor   NOR2x1_ASAP7_75t_L  2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor   XOR2x2_ASAP7_75t_L  1
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
# Base grid pitch, the control units that get a second group in each grid
# square where they place this many cells, and the reach that the step keeps
# from every site to a group centre (the check allows 30 um to every cell)
set spare_pitch 25.0
set spare_control_units {u_tile_control u_compactor u_match_refit.u_refit.u_solver u_result_out u_regs u_cfg_port}
set spare_control_cells 200
set spare_reach 25.0
set spare_clearance 3.0
set spare_reach_limit 30.0
set spare_share_range {0.01 0.02}
