# Hand-off views

# A session writes either the constraints of one mode (VIEW_MODE) or the
# views of one corner (VIEW_CORNER), never both.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set views_dir $build_dir/views
set final_dir $build_dir/final
file mkdir $views_dir

# Read the physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)

  # Load both corners and the parasitics, as the flow does, so that each
  # port budget refers to the same register as in the block's own timing
  define_corners {*}[dict keys $corner_process]
  dict for {corner process} $corner_process {
    foreach lib [concat [corner_libs $process] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $build_dir/7_eco.odb
  foreach corner [dict keys $corner_process] {
    read_spef -corner $corner $final_dir/$top.spef
  }
  set ::clock_tree_built 1
  read_sdc $flow_dir/../constraints/${top}_$mode.sdc
  set_propagated_clock [all_clocks]

  # Write the mode's constraints with every helper call resolved
  set written $views_dir/${top}_$mode.written.sdc
  write_sdc -no_timestamp -digits 4 $written

  # Drop the driving cells, which name the slow library and which the
  # timing models must not count into their arcs
  set handle [open $written]
  set lines [split [read $handle] "\n"]
  close $handle
  set dropped 0
  set kept {}
  foreach line $lines {
    if {[string match "set_driving_cell *" $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set handle [open $views_dir/${top}_$mode.sdc w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  file delete $written
  puts "views: wrote $views_dir/${top}_$mode.sdc, $dropped driving cells dropped"

  # List the spare cells once, from the functional session
  if {$mode eq "func"} {
    source $flow_dir/spares_common.tcl
    set spare_list $views_dir/${top}_spares.txt
    file delete $spare_list
    set spares {}
    foreach inst [spare_insts] {
      lappend spares [list [lindex [spare_parts [$inst getName]] 0] [$inst getName] $inst]
    }
    if {![llength $spares]} {
      error "views: no spare cells in $build_dir/7_eco.odb"
    }

    # Give each cell's lower-left corner in um, by group and name
    set dbu [[ord::get_db_block] getDefUnits]
    set groups {}
    set firm 0
    set lines {}
    foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $spares]] {
      lassign $entry group name inst
      set box [$inst getBBox]
      dict incr groups $group
      if {[$inst getPlacementStatus] eq "FIRM"} {
        incr firm
      }
      lappend lines [format "%s %s %d %.3f %.3f %s" $name [[$inst getMaster] getName] $group \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
    }

    # Write a part file and rename it, so that a failed session leaves no list
    set handle [open $spare_list.part w]
    puts $handle "# Spare cells of $top in $build_dir/7_eco.odb, written by flow/views.tcl: instance cell group x_um y_um orientation"
    puts $handle "# [dict size $groups] groups, [llength $lines] cells"
    puts $handle [join $lines "\n"]
    close $handle
    file rename -force $spare_list.part $spare_list
    puts "views: wrote $spare_list, [dict size $groups] groups, [llength $lines] cells, $firm FIRM"
  }

  exit 0
}

# Read one corner only, so its view carries that corner's delays
set view_corner $::env(VIEW_CORNER)
set process [dict get $corner_process $view_corner]
foreach lib [concat [corner_libs $process] $macro_libs] {
  read_liberty $lib
}

# Load the final layout, its parasitics and the written functional constraints
read_db $build_dir/7_eco.odb
read_sdc $views_dir/${top}_func.sdc
read_spef $final_dir/$top.spef

# Report the clock insertion that the view carries
report_clock_latency -include_internal_latency -digits 2

# Write the timing view of this corner
write_timing_model -library_name ${top}_$view_corner -cell_name $top $views_dir/${top}_$view_corner.lib
puts "views: wrote $views_dir/${top}_$view_corner.lib"

# Write the abstract once, with the slow session
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  puts "views: wrote $views_dir/$top.lef"
}
