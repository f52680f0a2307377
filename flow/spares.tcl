# Spare cells

source [file join [file dirname [info script]] spares_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Find the rows, with their segments and orientation
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_pitch [dbu $row_height]
set site_dbu [dbu $site_width]
set core [$block getCoreArea]

# Find the macros' keep-outs and the fixed cells in the rows
set keep_outs {}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [dbu $macro_halo]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst isFixed]} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
puts "spares: [dict size $rows] rows, [llength $keep_outs] macro keep-outs,\
  [llength [concat {*}[dict values $taken]]] fixed cells in the rows"

# Test whether a group centred at a point keeps clear of the keep-outs
proc clear_point {x y} {
  global keep_outs spare_clearance core
  set margin [dbu $spare_clearance]
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin ||
      $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 0
    }
  }
  return 1
}

# Sample the standard-cell area every 1 um along every fourth row
set samples {}
set candidates {}
set step [dbu 1.0]
set row_index 0
foreach y [lsort -integer [dict keys $rows]] {
  if {[incr row_index] % 4} {
    continue
  }
  set yc [expr {$y + $row_pitch / 2}]
  foreach segment [dict get $rows $y] {
    lassign $segment x0 x1
    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
      lappend samples [list $x $yc]
      if {[clear_point $x $yc]} {
        lappend candidates [list $x $yc]
      }
    }
  }
}
puts "spares: [llength $samples] samples of the standard-cell area, [llength $candidates] clear for a group"

proc nearest {points x y} {
  set best {}
  set best_distance 1e18
  foreach point $points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $point
    }
  }
  return [list $best $best_distance]
}

proc reach {centres x y} {
  return [lindex [nearest $centres $x $y] 1]
}

# Put a group at the centre of each grid square
# Where a macro covers the centre, the group moves to the nearest clear point.
set width [expr {[$core dx]}]
set height [expr {[$core dy]}]
set columns [expr {max(1, round($width / double([dbu $spare_pitch])))}]
set lines [expr {max(1, round($height / double([dbu $spare_pitch])))}]
set pitch_x [expr {$width / double($columns)}]
set pitch_y [expr {$height / double($lines)}]
set centres {}
set kinds {}
for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {round([$core xMin] + ($i + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($j + 0.5) * $pitch_y)}]
    if {![clear_point $x $y]} {
      lassign [nearest $candidates $x $y] point distance
      if {$point eq "" || $distance > 0.6 * [dbu $spare_pitch]} {
        continue
      }
      lassign $point x y
    }
    lappend centres [list $x $y]
    lappend kinds grid
  }
}
puts "spares: [llength $centres] groups on a $columns x $lines grid of\
  [format %.1f [expr {$pitch_x / $dbu}]] x [format %.1f [expr {$pitch_y / $dbu}]] um"

# Add a group at each inner grid corner among the control logic
set control_points {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach unit $spare_control_units {
    if {[string match ${unit}.* $name] || [string match ${unit}/* $name]} {
      lassign [$inst getLocation] x y
      lappend control_points [list $x $y]
      break
    }
  }
}
set extra 0
for {set j 1} {$j < $lines} {incr j} {
  for {set i 1} {$i < $columns} {incr i} {
    set x [expr {round([$core xMin] + $i * $pitch_x)}]
    set y [expr {round([$core yMin] + $j * $pitch_y)}]
    set count 0
    foreach point $control_points {
      lassign $point px py
      if {abs($px - $x) < $pitch_x / 2 && abs($py - $y) < $pitch_y / 2} {
        incr count
      }
    }
    if {$count >= $spare_control_cells && [clear_point $x $y]} {
      lappend centres [list $x $y]
      lappend kinds control
      incr extra
    }
  }
}

# Add a group at the inner grid corner nearest each control unit's cells
# A small unit (result formatting has 65 cells) never fills a grid square,
# but a fix in it is as likely as in a large one.
foreach unit $spare_control_units {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match ${unit}.* $name] || [string match ${unit}/* $name]} {
      lassign [$inst getLocation] x y
      incr count
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$count == 0} {
    error "spares: no cell of control unit $unit"
  }
  set i [expr {min(max(round(($sum_x / $count - [$core xMin]) / $pitch_x), 1), $columns - 1)}]
  set j [expr {min(max(round(($sum_y / $count - [$core yMin]) / $pitch_y), 1), $lines - 1)}]
  set x [expr {round([$core xMin] + $i * $pitch_x)}]
  set y [expr {round([$core yMin] + $j * $pitch_y)}]
  if {[lsearch -exact $centres [list $x $y]] >= 0 || ![clear_point $x $y]} {
    continue
  }
  lappend centres [list $x $y]
  lappend kinds control
  incr extra
  puts "spares: group added at the grid corner nearest $unit ($count cells)"
}
puts "spares: [llength $control_points] control-unit cells, $extra groups added among them"

# Add a group at the farthest sample until every sample is within reach
set limit [dbu $spare_reach]
while 1 {
  set worst -1
  set worst_point {}
  foreach point $samples {
    lassign $point x y
    set distance [reach $centres $x $y]
    if {$distance > $worst} {
      set worst $distance
      set worst_point $point
    }
  }
  if {$worst <= $limit} {
    break
  }
  lassign $worst_point x y
  if {![clear_point $x $y]} {
    lassign [nearest $candidates $x $y] point
    lassign $point x y
  }
  lappend centres [list $x $y]
  lappend kinds reach
  puts [format "spares: group added at (%.2f, %.2f) um, %.2f um from the nearest" \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$worst / double($dbu)}]]
}
puts [format "spares: %d groups, every sample within %.2f um of a group centre" \
  [llength $centres] [expr {$worst / double($dbu)}]]

# Find a free span in a row, searching both ways from x
proc free_span {y x width} {
  global rows taken site_dbu
  if {![dict exists $rows $y]} {
    return -1
  }
  for {set tries 0} {$tries < 200} {incr tries} {
    set offset [expr {($tries + 1) / 2 * ($tries % 2 ? 1 : -1) * $site_dbu}]
    set start [expr {$x + $offset}]
    set fits 0
    foreach segment [dict get $rows $y] {
      lassign $segment low high
      if {$start >= $low && $start + $width <= $high} {
        set fits 1
      }
    }
    if {!$fits} {
      continue
    }
    set clear 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span low high
        if {$start < $high && $start + $width > $low} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      return $start
    }
  }
  return -1
}

# Split a group over two rows of near-equal width
proc split_rows {cells} {
  set upper {}
  set lower {}
  set upper_width 0
  set lower_width 0
  foreach {name master} $cells {
    set width [[[ord::get_db] findMaster $master] getWidth]
    if {$lower_width <= $upper_width} {
      lappend lower $name $master
      incr lower_width $width
    } else {
      lappend upper $name $master
      incr upper_width $width
    }
  }
  return [list $lower $lower_width $upper $upper_width]
}

# Create, place and tie each group
set list_file [open $build_dir/spares.txt w]
puts $list_file "# Spare cells written by the placement step: instance cell group kind x_um y_um orientation"
set created 0
set area 0
set group_boxes {}
foreach centre $centres kind $kinds {
  set group [llength $group_boxes]
  lassign $centre cx cy
  set cells [spare_group_cells $group]
  foreach {name master} $cells {
    if {[$db findMaster $master] eq "NULL"} {
      error "spares: no cell $master"
    }
  }
  lassign [split_rows $cells] lower lower_width upper upper_width

  # Find two neighbouring rows near the centre with room for both halves
  set base_y [expr {[$core yMin] + (($cy - [$core yMin]) / $row_pitch) * $row_pitch}]
  set spot {}
  foreach shift {0 -1 1 -2 2 -3 3 -4 4} {
    set y0 [expr {$base_y + $shift * $row_pitch}]
    set y1 [expr {$y0 + $row_pitch}]
    set x0 [free_span $y0 [expr {$cx - $lower_width / 2 - ($cx - $lower_width / 2 - [$core xMin]) % $site_dbu}] $lower_width]
    set x1 [free_span $y1 [expr {$cx - $upper_width / 2 - ($cx - $upper_width / 2 - [$core xMin]) % $site_dbu}] $upper_width]
    if {$x0 >= 0 && $x1 >= 0} {
      set spot [list $y0 $x0 $lower $y1 $x1 $upper]
      break
    }
  }
  if {$spot eq ""} {
    error "spares: no room for group $group near ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}]) um"
  }

  set tie_net [odb::dbNet_create $block [spare_tie_net $group]]
  set box {}
  foreach {y x members} $spot {
    set orient [lindex [dict get $rows $y] 0 2]
    foreach {name master} $members {
      set cell [$db findMaster $master]
      set inst [odb::dbInst_create $block $cell $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set width [$cell getWidth]
      dict lappend taken $y [list $x [expr {$x + $width}]]
      set area [expr {$area + $width * [$cell getHeight]}]
      incr created
      lappend box $x $y [expr {$x + $width}] [expr {$y + $row_pitch}]
      puts $list_file [format "%s %s %d %s %.3f %.3f %s" $name $master $group $kind \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient]
      set x [expr {$x + $width}]
    }
  }
  # Tie every input to the group's TIELO and leave the outputs open
  foreach {name master} $cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$master eq $spare_tie_low && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  lappend group_boxes $box
}
close $list_file
global_connect

# Keep the gates, ties and tie nets through every repair
# The flops are not dont_touch until the clock tree is built, because the tree
# builder stops on a dont_touch flop. Until then nothing acts on them: their
# clock is tied, so no repair sees a path, they are FIRM, and the Vt swap and
# the chain order skip spares by name.
set kept 0
foreach inst [spare_insts] {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
for {set group 0} {$group < [llength $group_boxes]} {incr group} {
  [$block findNet [spare_tie_net $group]] setDoNotTouch 1
}
puts [format "spares: %d cells in %d groups, %.2f um2, %d gates and ties dont_touch" \
  $created [llength $group_boxes] [expr {$area / double($dbu) / $dbu}] $kept]
