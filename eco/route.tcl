# EVENTS on the spare cells: routing of the changed nets

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "route_changed: FAIL, $message"
  exit 1
}

# Read the edited layout from its DEF
# The router works in a scratch session, so that nothing it does can reach
# the wiring of a net that the fix leaves alone.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_dir/8_edit.def
set block [ord::get_db_block]

set classes {}
set stream [open $eco_dir/changed_nets.txt]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  dict set classes [lindex $words 0] [lrange $words 1 end]
}
close $stream
puts "route_changed: [dict size $classes] changed nets"

# Hold a net's wiring as special wiring
# A special net is never routed, and its shapes are obstacles to the
# router, so the held wires and vias stay exactly where they are.
set walker [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc hold {net} {
  global walker shape
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set special [odb::dbSWire_create $net ROUTED]
  set count 0
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# Leave every changed net to the router
# A grown net keeps its wiring, which the router extends to the new pins.
# A rewired or new net has no wiring left.
set to_route $classes

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $to_route [$net getName]]} {
    continue
  }
  incr shapes [hold $net]
  incr held
}
puts "route_changed: $held nets held as special wiring, $shapes shapes"

# Check that only the changed nets are left to route
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    if {![dict exists $to_route [$net getName]]} {
      fail "net [$net getName] is neither changed nor held"
    }
    if {[$net getWire] ne "NULL" && [lindex [dict get $classes [$net getName]] 0] ne "grown"} {
      fail "changed net [$net getName] still has wires"
    }
    incr open_nets
  }
}
if {$open_nets != [dict size $to_route]} {
  fail "$open_nets nets to route, [dict size $to_route] expected"
}

# Route the changed nets on the fix's layers only
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer -clock $eco_bottom_layer-$eco_top_layer
global_route -verbose
set drc_report $eco_dir/8_route_drc.rpt
detailed_route \
  -bottom_routing_layer $eco_bottom_layer \
  -top_routing_layer $eco_top_layer \
  -output_drc $drc_report \
  -verbose 1

set handle [open $drc_report]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "route_changed: $markers routing violations"
if {$markers > 0} {
  fail "detailed routing left $markers violations, see $drc_report"
}

write_def $eco_dir/8_route_scratch.def
puts "route_changed: wrote $eco_dir/8_route_scratch.def"
