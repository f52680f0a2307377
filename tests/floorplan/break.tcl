# Broken floorplan copies

set case $::env(BREAK_CASE)
set work $::env(BREAK_DIR)
set step [expr {[info exists ::env(BREAK_STEP)] ? $::env(BREAK_STEP) : "copy"}]
set flow [file join [file dirname [info script]] .. .. flow]
file mkdir $work

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Find a macro by its bank name, as u_lb_ram3
proc find_bank {bank} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${bank}\[./\]u_macro\$" [$inst getName]]} {
      return $inst
    }
  }
  error "break: no bank $bank"
}

# Turn the second line-buffer column from MX to R0 on the same outline
proc turn_second_column {} {
  set turned {}
  foreach bank {u_lb_ram3 u_lb_ram4 u_lb_ram5} {
    set inst [find_bank $bank]
    if {[$inst getOrient] ne "MX"} {
      error "break: $bank is [$inst getOrient], not MX"
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      error "break: $bank moved while turning"
    }
    puts [format "break: %s turned from MX to R0 at (%.3f, %.3f)" [$inst getName] [um $x] [um $y]]
    lappend turned [$inst getName]
  }
  return $turned
}

# Place the slices on a turned copy of the floorplan, as the flow would
if {$step eq "sites"} {
  if {$case ne "second-column-r0"} {
    error "break: $case has no sites step"
  }
  source [file join $flow read_design.tcl]
  if {$macro_arrangement ne "ring"} {
    error "break: level $level has the $macro_arrangement arrangement, which has no second column"
  }
  read_db $build_dir/2_floorplan.odb
  turn_second_column
  set build_dir $work/$case.sites
  file mkdir $build_dir
  source [file join $flow slices.tcl]
  puts "break: slice sites of the turned floorplan in $build_dir/slices.txt"
  exit
}

source [file join $flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_pitch [expr {round($row_height * $dbu)}]

set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Read the slice list, keeping each line as written
proc read_slices {path} {
  set lines {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    lappend lines $line
  }
  close $stream
  return $lines
}

proc is_slice {line} {
  return [expr {![string match #* $line] && [llength [split $line " "]] == 8}]
}

# Give the register of a slice line and its family, bit, site and banks
proc slice_fields {line} {
  lassign [split $line " "] family bit name site_x site_y fill bit_step banks
  set inst [[ord::get_db_block] findInst [lindex $line 2]]
  if {$inst eq "NULL"} {
    error "break: no instance [lindex $line 2]"
  }
  return [list $inst $family $bit $site_x $site_y $fill $banks]
}

proc with_site {line x y} {
  set fields [split $line " "]
  lset fields 3 [format %.3f [um $x]]
  lset fields 4 [format %.3f [um $y]]
  return [join $fields " "]
}

# Move a register to a row, in that row's orientation
# The database refuses to move a LOCKED or FIRM instance, so each is freed
# for the move and given its status back.
proc move_to {inst x y} {
  global row_orient
  if {![dict exists $row_orient $y]} {
    error "break: no row at [um $y] um for [$inst getName]"
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# Find the line of one bit of one family
proc find_line {lines family bit} {
  set index 0
  foreach line $lines {
    if {[is_slice $line] && [lindex [split $line " "] 0] eq $family && [lindex [split $line " "] 1] == $bit} {
      return $index
    }
    incr index
  }
  error "break: no bit $bit of $family in the slice list"
}

set lines [read_slices $build_dir/slices.txt]
set lane5 "u_extractor.g_lane\[5\].u_lane.lb_rdata_q"
set lane6 "u_extractor.g_lane\[6\].u_lane.lb_rdata_q"
switch -- $case {
  second-column-r0 {
    if {$macro_arrangement ne "ring"} {
      error "break: level $level has the $macro_arrangement arrangement, which has no second column"
    }
    set turned [turn_second_column]

    # Take the turned column's slices from the turned floorplan, and hold every other slice to its site
    set sites {}
    foreach line [read_slices $work/$case.sites/slices.txt] {
      if {[is_slice $line]} {
        dict set sites [lindex [split $line " "] 2] $line
      }
    }
    set moved 0
    set index 0
    foreach line $lines {
      if {[is_slice $line]} {
        lassign [slice_fields $line] inst family bit - - - banks
        set name [lindex [split $line " "] 2]
        if {![dict exists $sites $name]} {
          error "break: $name has no site on the turned floorplan"
        }
        set site [dict get $sites $name]
        if {[lindex [split $banks ,] 0] in $turned} {
          lassign [split $site " "] - - - site_x site_y
          move_to $inst [expr {round($site_x * $dbu)}] [expr {round($site_y * $dbu)}]
          lset lines $index $site
          incr moved
        } elseif {$site ne $line} {
          error "break: $name has another site on the turned floorplan: $site"
        }
      }
      incr index
    }
    puts "break: $moved slice registers of the turned column moved to the rows of their pins, the other slices unchanged"
  }
  slice-moved {
    # Move one register three rows north of its site, the list unchanged
    set index [find_line $lines u_match_refit.u_pair_unit.cand_rdata_q 17]
    lassign [slice_fields [lindex $lines $index]] inst family bit
    lassign [$inst getLocation] x y
    move_to $inst $x [expr {$y + 3 * $row_pitch}]
    puts [format "break: %s bit %d moved from (%.3f, %.3f) to (%.3f, %.3f)" $family $bit [um $x] [um $y] \
      [um $x] [um [expr {$y + 3 * $row_pitch}]]]
  }
  bits-swapped {
    # Swap bits 20 and 21 of lane 5 in the layout and in the list
    set first [find_line $lines $lane5 20]
    set second [find_line $lines $lane5 21]
    set first_inst [lindex [slice_fields [lindex $lines $first]] 0]
    set second_inst [lindex [slice_fields [lindex $lines $second]] 0]
    lassign [$first_inst getLocation] first_x first_y
    lassign [$second_inst getLocation] second_x second_y
    move_to $first_inst $second_x $second_y
    move_to $second_inst $first_x $first_y
    lset lines $first [with_site [lindex $lines $first] $second_x $second_y]
    lset lines $second [with_site [lindex $lines $second] $first_x $first_y]
    puts [format "break: %s bits 20 and 21 swapped between (%.3f, %.3f) and (%.3f, %.3f)" $lane5 \
      [um $first_x] [um $first_y] [um $second_x] [um $second_y]]
  }
  lane-split {
    # Take the last bit of lane 5 and the bank that it reads
    set last -1
    foreach line $lines {
      if {[is_slice $line] && [lindex [split $line " "] 0] eq $lane5} {
        set last [expr {max($last, [lindex [split $line " "] 1])}]
      }
    }
    set index [find_line $lines $lane5 $last]
    lassign [slice_fields [lindex $lines $index]] inst - - - - fill bank

    # Find the middle of lane 6 at that bank
    set bits {}
    foreach line $lines {
      if {[is_slice $line] && [lindex [split $line " "] 0] eq $lane6 && [lindex [split $line " "] 7] eq $bank} {
        lappend bits [lindex [split $line " "] 1]
      }
    }
    if {[llength $bits] < 3} {
      error "break: lane 6 has [llength $bits] registers at $bank"
    }
    set middle [lindex [lsort -integer $bits] [expr {[llength $bits] / 2}]]
    set target [lindex [slice_fields [lindex $lines [find_line $lines $lane6 $middle]]] 0]
    lassign [$target getLocation] - row_y

    # Put the register beyond the outermost register of that row at that bank, away from the pins
    set width [[$inst getMaster] getWidth]
    set outer {}
    foreach line $lines {
      if {![is_slice $line] || [lindex [split $line " "] 7] ne $bank} {
        continue
      }
      set box [[lindex [slice_fields $line] 0] getBBox]
      if {[$box yMin] != $row_y} {
        continue
      }
      set edge [expr {$fill > 0 ? [$box xMax] : [$box xMin] - $width}]
      if {$outer eq "" || ($edge - $outer) * $fill > 0} {
        set outer $edge
      }
    }
    lassign [$inst getLocation] x y
    move_to $inst $outer $row_y
    lset lines $index [with_site [lindex $lines $index] $outer $row_y]
    puts [format "break: %s bit %d moved from (%.3f, %.3f) to (%.3f, %.3f), beside bit %d of lane 6 at %s" $lane5 $last \
      [um $x] [um $y] [um $outer] [um $row_y] $middle $bank]
  }
  default {
    error "break: unknown case $case"
  }
}

set copy [open $work/$case.slices.txt w]
puts -nonewline $copy [join $lines \n]\n
close $copy
puts "break: $work/$case.slices.txt, [llength $lines] lines"

write_db $work/$case.odb
puts "break: wrote $work/$case.odb"
