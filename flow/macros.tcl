# Macro placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find each macro by master and instance name
proc find_macro {master unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "${unit}(\[0-9\]+)\[./\]" [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

# Place on the site grid in x and on the M4 tracks in y
# A bank mirrored in y has its pins off the tracks, because its height is no
# multiple of the M4 pitch, so it moves up onto the next track. Moved down,
# LB3 of the ring arrangement ends 1 nm into a core M6 strap, whose sliver
# gets no via.
proc put_macro {inst x y orient} {
  global core_left site_width track_pitch_m4
  set x [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
  set y [expr {floor($y / $track_pitch_m4 + 1e-6) * $track_pitch_m4}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set shift [pin_track_offset $inst]
  if {$shift > 0} {
    set y [expr {$y + $track_pitch_m4 - $shift}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    if {[pin_track_offset $inst] > 0} {
      error "macros: [$inst getName] has pins off the M4 tracks"
    }
  }
  $inst setPlacementStatus FIRM
  puts [format "macros: %-28s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

# Distance in um from an M4 track up to the first M4 signal pin's centre
proc pin_track_offset {inst} {
  global track_pitch_m4
  set dbu [[ord::get_db_block] getDefUnits]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set offset [expr {($centre - round(0.012 * $dbu)) % round($track_pitch_m4 * $dbu)}]
    return [expr {$offset / double($dbu)}]
  }
  error "macros: [$inst getName] has no signal pin"
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

set line_buffers [find_macro fakeregfile_64x64 u_lb_ram]
set candidate_banks [find_macro fakeram_256x64 u_cand_ram]
set edge_banks [find_macro fakeram7_256x256 u_bin_ram]
if {[dict size $line_buffers] != 6 || [dict size $candidate_banks] != 2 || [dict size $edge_banks] != 2} {
  error "macros: expected 6 line-buffer, 2 candidate and 2 edge banks, found\
    [dict size $line_buffers], [dict size $candidate_banks], [dict size $edge_banks]"
}

lassign [macro_size fakeregfile_64x64] lb_width lb_height
lassign [macro_size fakeram7_256x256] eb_width eb_height
lassign [macro_size fakeram_256x64] cand_width cand_height
# Abutting macros break the M4 spacing between their obstructions, and a pin
# next to the shared edge has no legal access, so every stack keeps a gap.
set lb_pitch [expr {ceil(($lb_height + $macro_gap) / $track_pitch_m4 - 1e-6) * $track_pitch_m4}]

if {$macro_arrangement eq "column"} {
  # Stack the line buffers at the west edge, LB0 lowest, pins east
  set top_y [expr {$core_top - $lb_height}]
  for {set index 5} {$index >= 0} {incr index -1} {
    put_macro [dict get $line_buffers $index] $core_left [expr {$top_y - (5 - $index) * $lb_pitch}] MY
  }

  # Put EB1 at the east edge with pins west, and EB0 across the pairing channel with pins east
  set eb1_x [expr {$core_right - $eb_width}]
  set eb0_x [expr {$eb1_x - $pairing_channel - $eb_width}]
  set eb_y [expr {$core_top - $eb_height}]
  put_macro [dict get $edge_banks 1] $eb1_x $eb_y R0
  put_macro [dict get $edge_banks 0] $eb0_x $eb_y MY

  # Hang the candidate banks under EB0, east edges aligned, pins east
  set eb0_inst [dict get $edge_banks 0]
  set eb0_box [$eb0_inst getBBox]
  set cand_x [expr {[$eb0_box xMax] / double($dbu) - $cand_width}]
  set cand0_y [expr {[$eb0_box yMin] / double($dbu) - $macro_gap - $cand_height}]
  put_macro [dict get $candidate_banks 0] $cand_x $cand0_y MY
  set cand0_box [[dict get $candidate_banks 0] getBBox]
  set cand1_y [expr {[$cand0_box yMin] / double($dbu) - $macro_gap - $cand_height}]
  put_macro [dict get $candidate_banks 1] $cand_x $cand1_y MY
} elseif {$macro_arrangement eq "ring"} {
  # Two columns of three line buffers, centred on the core. Lane j reads
  # bits 48j to 48j+47 and bank m holds bits 64m to 64m+63, so the split
  # between LB2 and LB3 is the boundary between lanes 3 and 4. The first
  # column stands at the west edge, LB0 lowest, pins east and bits rising
  # northward (MY). The second faces it across the lane channel, LB3 at the
  # top, pins west and bits running southward (MX), so that the lanes lie
  # between the columns in ring order: 0 to 3 northward, 4 to 7 southward.
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set column_height [expr {2 * $lb_pitch + $lb_height}]
  set column_y [expr {$core_bottom + ([$core dy] / double($dbu) - $column_height) / 2.0}]
  set column_y [expr {ceil($column_y / $track_pitch_m4 - 1e-6) * $track_pitch_m4}]
  for {set index 0} {$index < 3} {incr index} {
    put_macro [dict get $line_buffers $index] $core_left [expr {$column_y + $index * $lb_pitch}] MY
  }
  set first_box [[dict get $line_buffers 0] getBBox]
  set second_x [expr {[$first_box xMax] / double($dbu) + $lane_channel}]
  for {set index 3} {$index < 6} {incr index} {
    put_macro [dict get $line_buffers $index] $second_x [expr {$column_y + (5 - $index) * $lb_pitch}] MX
  }

  # EB1 at the east edge with pins west, EB0 across the pairing channel
  # with pins east, both at the north edge under the edge-record pins
  set eb1_x [expr {$core_right - $eb_width}]
  set eb0_x [expr {$eb1_x - $pairing_channel - $eb_width}]
  set eb_y [expr {$core_top - $eb_height}]
  put_macro [dict get $edge_banks 1] $eb1_x $eb_y R0
  put_macro [dict get $edge_banks 0] $eb0_x $eb_y MY

  # CAND0 under EB0 on its east edge, pins east, and CAND1 under EB1 on its
  # west edge, pins west, so that the pairing channel runs on south as the
  # refit channel between their pins
  set eb0_box [[dict get $edge_banks 0] getBBox]
  set eb1_box [[dict get $edge_banks 1] getBBox]
  set cand_y [expr {[$eb0_box yMin] / double($dbu) - $macro_gap - $cand_height}]
  put_macro [dict get $candidate_banks 0] [expr {[$eb0_box xMax] / double($dbu) - $cand_width}] $cand_y MY
  put_macro [dict get $candidate_banks 1] [expr {[$eb1_box xMin] / double($dbu)}] $cand_y R0
} else {
  error "macros: unknown arrangement $macro_arrangement"
}
