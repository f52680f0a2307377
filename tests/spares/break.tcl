# Broken spare groups

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow spares_common.tcl]
set case $::env(BREAK_CASE)
set groups [lmap group $::env(BREAK_GROUPS) {scan $group %d}]
set work $::env(BREAK_DIR)
set spare_list $build_dir/spares.txt
file mkdir $work

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

proc spare_name {group role} {
  global spare_prefix
  return [format "%s%02d_%s" $spare_prefix $group $role]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find a spare and free it for editing
# The placement keeps the spare gates, ties and tie nets dont_touch, and the
# database refuses to edit them until that is cleared.
proc free_spare {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "break: no instance $name"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

# Delete a whole group and its tie net
proc remove_group {group} {
  set block [ord::get_db_block]
  set net [$block findNet [spare_tie_net $group]]
  if {$net eq "NULL"} {
    error "break: no net [spare_tie_net $group]"
  }
  set removed 0
  foreach {name master} [spare_group_cells $group] {
    odb::dbInst_destroy [free_spare $name]
    incr removed
  }
  odb::dbNet_destroy $net
  puts "break: removed [format %02d $group], $removed cells and [spare_tie_net $group]"
}

set group [lindex $groups 0]
set dropped {}
switch -- $case {
  missing-cell {
    # Delete one NAND gate of the group
    set inst [free_spare [spare_name $group nand_1]]
    puts "break: deleting [$inst getName]"
    odb::dbInst_destroy $inst
  }
  loaded-output {
    # Find the functional gate nearest to the spare NAND, with an input on a signal net
    set spare [free_spare [spare_name $group nand_0]]
    lassign [centre $spare] spare_x spare_y
    set best_distance 1e18
    set target NULL
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[is_spare $inst] || [$inst isDoNotTouch] || [$master isBlock] || [$master isSequential] ||
          ![regexp {^(INV|BUF|NAND|NOR|AND|OR|AO|OA|XOR|XNOR)} [$master getName]]} {
        continue
      }
      lassign [centre $inst] x y
      set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
      if {$distance >= $best_distance} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
          set best_distance $distance
          set target $iterm
          break
        }
      }
    }
    if {$target eq "NULL"} {
      error "break: no functional gate near [$spare getName]"
    }

    # Move that input onto the spare output
    set pin "[[$target getInst] getName]/[[$target getMTerm] getName]"
    set old_net [[$target getNet] getName]
    $target disconnect
    set load_net [odb::dbNet_create $block "[$spare getName]_load"]
    [$spare findITerm Y] connect $load_net
    $target connect $load_net
    puts [format "break: %s moved from %s to %s/Y, %.2f um away" $pin $old_net [$spare getName] \
      [expr {$best_distance / double([$block getDefUnits])}]]
  }
  tied-function {
    # Move one input of the nearest functional gate onto the spare tie net
    set tie [free_spare [spare_name $group tielo]]
    set tie_net [[$tie findITerm L] getNet]
    lassign [centre $tie] tie_x tie_y
    set best_distance 1e18
    set target NULL
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[is_spare $inst] || [$inst isDoNotTouch] || [$master isBlock] ||
          ![regexp {^(NAND|NOR|AO|OA)} [$master getName]]} {
        continue
      }
      lassign [centre $inst] x y
      set distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
      if {$distance >= $best_distance} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set best_distance $distance
          set target $iterm
          break
        }
      }
    }
    if {$target eq "NULL"} {
      error "break: no functional gate near [$tie getName]"
    }
    set pin "[[$target getInst] getName]/[[$target getMTerm] getName]"
    $target disconnect
    $target connect $tie_net
    puts "break: $pin moved onto [$tie_net getName]"
  }
  removed-group {
    remove_group $group
  }
  reach {
    # Remove the groups from the layout and from the list alike
    foreach each $groups {
      remove_group $each
    }
    set dropped $groups
  }
  default {
    error "break: unknown case $case"
  }
}

# Copy the spare list, without the dropped groups
set source [open $spare_list]
set copy [open $work/$case.spares.txt w]
set lines 0
while {[gets $source line] >= 0} {
  if {![string match #* $line] && [llength $line] == 7 && [scan [lindex $line 2] %d] in $dropped} {
    continue
  }
  puts $copy $line
  incr lines
}
close $source
close $copy
puts "break: $work/$case.spares.txt, $lines lines"

write_db $work/$case.odb
puts "break: wrote $work/$case.odb"
