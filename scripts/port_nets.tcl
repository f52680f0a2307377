# Port net lengths

source [file join [file dirname [info script]] .. flow settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
set database $build_dir/$stage.odb
if {![file exists $database]} {
  puts "port_nets: FAIL, no $database"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Measure from each signal pin to the farthest cell pin on its net
set lengths {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match *_clk [$bterm getName]]} {
    continue
  }
  lassign [centre [$bterm getBBox]] pin_x pin_y
  set farthest 0
  set far_cell ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [centre [[$iterm getInst] getBBox]] x y
    }
    set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$gap >= $farthest} {
      set farthest $gap
      set far_cell [[$iterm getInst] getName]
    }
  }
  if {$far_cell eq ""} {
    continue
  }
  lappend lengths [list [expr {$farthest / double($dbu)}] [$bterm getName] [$bterm getIoType] $far_cell]
}
if {![llength $lengths]} {
  puts "port_nets: FAIL, no signal port nets in $stage"
  exit 1
}

# Report the longest nets of each direction
foreach direction {INPUT OUTPUT} {
  set shown 0
  foreach entry [lsort -real -decreasing -index 0 $lengths] {
    lassign $entry length name io cell
    if {$io ne $direction || $shown == 3} {
      continue
    }
    puts [format "port_nets: %s %-6s %-22s %6.1f um to %s" $stage [string tolower $io] $name $length $cell]
    incr shown
  }
}
set over 0
foreach entry $lengths {
  if {[lindex $entry 2] eq "INPUT" && [lindex $entry 0] > $port_net_limit} {
    incr over
  }
}
puts [format "port_nets: %s %d ports, %d inputs longer than %.0f um" $stage [llength $lengths] $over $port_net_limit]
