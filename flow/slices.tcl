# Bit-slice placement

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Registers that face macro pins, with the side of the register that meets them
set slice_rules {
  lb_rdata_q   read
  lb_wdata_q   write
  bin_word_q   read
  bin_wdata_q  write
  cand_rdata_q read
  cand_wdata_q write
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Find the macro pins within a few gates of a register pin, never through another register
proc macro_pins {iterm direction depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 40} {
    return {}
  }
  set found {}
  foreach other [$net getITerms] {
    if {$other eq $iterm} {
      continue
    }
    set inst [$other getInst]
    set master [$inst getMaster]
    if {$direction eq "read" && ![$other isOutputSignal]} {
      continue
    }
    if {$direction eq "write" && ![$other isInputSignal]} {
      continue
    }
    if {[$master isBlock]} {
      lappend found $other
      continue
    }
    if {$depth == 0 || [$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach next [$inst getITerms] {
      if {($direction eq "read" && [$next isInputSignal]) || ($direction eq "write" && [$next isOutputSignal])} {
        lappend found {*}[macro_pins $next $direction [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# Find the slice registers by name, one slice for each register of each unit
set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {register direction} $slice_rules {
    if {![regexp "^((?:.*\[./\])?)${register}(_reg)?\\\[(\[0-9\]+)\\\]" $name -> parent - bit]} {
      continue
    }
    set pin [$inst findITerm [expr {$direction eq "read" ? "D" : "QN"}]]
    set pins [macro_pins $pin $direction 3]
    if {[llength $pins] == 0} {
      error "slices: $name reaches no macro pin"
    }
    dict lappend registers "$parent$register" [list $bit $inst $pins]
  }
}

set site_dbu [expr {round($site_width * $dbu)}]
set offset_dbu [expr {round(($macro_halo + 0.5) * $dbu)}]

# Collect the fixed cells already in the rows
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_pitch [expr {round($row_height * $dbu)}]
set core_left [[$block getCoreArea] xMin]
set core_bottom [[$block getCoreArea] yMin]

# Return the first free x at or beyond x in direction step, or -1
proc free_x {y x width step} {
  global taken rows
  if {![dict exists $rows $y]} {
    return -1
  }
  for {set tries 0} {$tries < 400} {incr tries} {
    set fits 0
    foreach segment [dict get $rows $y] {
      lassign $segment low high
      if {$x >= $low && $x + $width <= $high} {
        set fits 1
      }
    }
    set clear 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set clear 0
        }
      }
    }
    if {$fits && $clear} {
      return $x
    }
    set x [expr {$x + $step}]
  }
  return -1
}

# Bits rise northward at an R0 or MY bank and run southward at MX or R180
proc bit_direction {macro} {
  switch [$macro getOrient] {
    R0 - MY { return 1 }
    MX - R180 { return -1 }
  }
  return 0
}

set slice_file [open $build_dir/slices.txt w]
puts $slice_file "# slice bit instance site_x site_y fill_direction bit_direction banks"

foreach family [lsort [dict keys $registers]] {
  set members [lsort -integer -index 0 [dict get $registers $family]]

  # Target each bit at the mean height of the pins it reads or writes
  set placed 0
  set cursor {}
  set units {}
  foreach member $members {
    lassign $member bit inst pins
    set pin_y 0
    set pin_xs {}
    set banks {}
    foreach iterm $pins {
      set box [$iterm getBBox]
      set macro [$iterm getInst]
      dict set units [regsub {[0-9]*[./]u_macro$} [string map {\\ {}} [$macro getName]] {}] 1
      dict set banks [$macro getName] [bit_direction $macro]
      set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
      set macro_box [$macro getBBox]
      if {[$box xMin] > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        lappend pin_xs [expr {[$macro_box xMax] + $offset_dbu}] 1
      } else {
        lappend pin_xs [expr {[$macro_box xMin] - $offset_dbu}] -1
      }
    }
    set pin_y [expr {$pin_y / [llength $pins]}]
    set row_y [expr {$core_bottom + int(($pin_y - $core_bottom) / $row_pitch) * $row_pitch}]

    # Fill from the pins outward, or from the middle of a channel between two banks
    set cell_width [[$inst getMaster] getWidth]
    if {[llength $pin_xs] >= 4 && [lindex $pin_xs 1] != [lindex $pin_xs 3]} {
      set middle [expr {([lindex $pin_xs 0] + [lindex $pin_xs 2]) / 2}]
      set start [expr {$middle - $cell_width}]
      set direction 1
    } else {
      lassign $pin_xs start direction
      if {$direction < 0} {
        set start [expr {$start - $cell_width}]
      }
    }
    set start [expr {$core_left + ($start - $core_left) / $site_dbu * $site_dbu}]
    set key $row_y
    if {[dict exists $cursor $key]} {
      set start [dict get $cursor $key]
    }
    set x [free_x $row_y $start $cell_width [expr {$direction * $site_dbu}]]
    if {$x < 0} {
      error "slices: no room for [$inst getName] near row [um $row_y]"
    }
    set orient [lindex [dict get $rows $row_y] 0 2]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus LOCKED
    dict lappend taken $row_y [list $x [expr {$x + $cell_width}]]
    dict set cursor $key [expr {$direction > 0 ? $x + $cell_width : $x - $cell_width}]

    # Give 0 for the bit direction when the banks disagree, which the check fails
    set bit_step [lsort -unique [dict values $banks]]
    if {[llength $bit_step] != 1} {
      set bit_step 0
    }
    puts $slice_file [format "%s %d %s %.3f %.3f %d %d %s" $family $bit [$inst getName] [um $x] [um $row_y] $direction \
      $bit_step [join [lsort [dict keys $banks]] ,]]
    incr placed
  }
  puts [format "slices: %-40s %4d registers at %s pins" $family $placed [join [dict keys $units] ", "]]
}

# Place the compactor's output side toward the candidate banks
# The registers stand in a block of rows just west of CAND0's keep-out, at
# the height of the candidate write data, filled westward in bit order, so
# that the queue head and the classified record lie on the way to the refit
# channel.
if {[llength $output_side_registers] > 0} {
  set compactor_slice [dict get $registers u_compactor.cand_wdata_q]
  set target_y 0
  foreach member $compactor_slice {
    set target_y [expr {$target_y + [lindex [[lindex $member 1] getLocation] 1]}]
  }
  set target_y [expr {$target_y / [llength $compactor_slice]}]
  set cand0 ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_cand_ram0[./]} [$inst getName]]} {
      set cand0 $inst
    }
  }
  if {$cand0 eq ""} {
    error "slices: no CAND0 for the compactor's output side"
  }
  set side_x [expr {[[$cand0 getBBox] xMin] - $offset_dbu}]
  set side_x [expr {$core_left + ($side_x - $core_left) / $site_dbu * $site_dbu}]
  set members {}
  foreach register $output_side_registers {
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[[$inst getMaster] isSequential] && [regexp "^${register}(_reg)?\\\[(\[0-9\]+)\\\]" $name -> - bit]} {
        lappend members [list $register $bit $inst]
      }
    }
  }
  if {[llength $members] == 0} {
    error "slices: no register of $output_side_registers"
  }
  set per_row 8
  set row_count [expr {([llength $members] + $per_row - 1) / $per_row}]
  set row_y [expr {$core_bottom + int(($target_y - $core_bottom) / $row_pitch - $row_count / 2) * $row_pitch}]
  set in_row 0
  set x $side_x
  foreach register $output_side_registers {
    foreach member [lsort -integer -index 1 [lsearch -all -inline -index 0 -exact $members $register]] {
      lassign $member - bit inst
      set cell_width [[$inst getMaster] getWidth]
      if {$in_row == $per_row} {
        set row_y [expr {$row_y + $row_pitch}]
        set x $side_x
        set in_row 0
      }
      set x [free_x $row_y [expr {$x - $cell_width}] $cell_width [expr {-$site_dbu}]]
      if {$x < 0} {
        error "slices: no room for [$inst getName] near row [um $row_y]"
      }
      $inst setOrient [lindex [dict get $rows $row_y] 0 2]
      $inst setLocation $x $row_y
      $inst setPlacementStatus LOCKED
      dict lappend taken $row_y [list $x [expr {$x + $cell_width}]]
      puts $slice_file [format "%s %d %s %.3f %.3f %d %d %s" $register $bit [$inst getName] [um $x] [um $row_y] -1 \
        [bit_direction $cand0] [$cand0 getName]]
      incr in_row
    }
  }
  puts [format "slices: %-40s %4d registers west of %s" [join $output_side_registers ", "] [llength $members] [$cand0 getName]]
}
close $slice_file
