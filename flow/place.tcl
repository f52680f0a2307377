# Placement

source [file join [file dirname [info script]] read_design.tcl]

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# Stop on a constraint that matches nothing
with_output_to_variable sdc_messages {read_sdc $::env(SDC_FILE)}
puts -nonewline $sdc_messages
if {[regexp {WARNING} $sdc_messages]} {
  error "place: the constraints have warnings, so some match nothing"
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Stop on a macro that is loose, outside the core, off the grid or overlapping
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "place: macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro $name is not inside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "place: macro $name at ($x, $y) is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "place: [llength $macros] macros fixed, inside the core and apart"

# Stop on a supply net that is not joined up
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/3_place_$net.rpt
}

source $flow_dir/slices.tcl

# Place once for wire length to order the scan chains
global_placement -density $place_density -skip_io
source $flow_dir/scan_stitch.tcl

# Add the spare groups, fixed, before the placement for timing
source $flow_dir/spares.tcl

# Place again for timing and routes, from the first placement
global_placement -timing_driven -routability_driven -density $place_density -skip_initial_place

# Stop on an endpoint that no clock or bound reaches
source $flow_dir/endpoints.tcl
check_endpoints place

# Buffer the ports, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Buffer scan_en by hand, since buffer_ports skips an input under case analysis
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port

# Put each input's buffer at its pin
# A neighbour's budget for an input ends at the pin, so the buffer stands
# there and the wire to the loads is this block's own. The scan-out buffers
# of the chain ends are dont_touch, so buffer_ports leaves those outputs to
# them, and they move to their pins too.
proc buffers_to_pins {ports} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved {}
  foreach bterm $ports {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      set driver [output_driver $net]
      if {$driver eq "NULL" || ![string match scan_out_buffer_* [[$driver getInst] getName]]} {
        error "place: [$bterm getName] is not driven by its chain-end buffer"
      }
      set buffer [$driver getInst]
    } elseif {[$bterm getIoType] eq "INPUT"} {
      set loads [input_loads $net]
      if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
      }
      set buffer [[lindex $loads 0] getInst]
    } else {
      continue
    }
    set pin_box [$bterm getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend moved $buffer
  }
  return $moved
}
set port_buffers [buffers_to_pins [$block getBTerms]]
puts "place: [llength $port_buffers] input and scan-out buffers moved to their pins"

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design

# Buffer scan_en with its case analysis lifted, since a constant net gets no slew and so no tree
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
set scan_enable_loads [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
puts "place: scan_en drives $scan_enable_loads pins after buffering"
detailed_placement

# Hold the input buffers where they were legalised at their pins
foreach buffer $port_buffers {
  $buffer setPlacementStatus FIRM
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v

# Report placed timing at the slow corner and hold at the fast one
estimate_parasitics -placement
report_design_area
set cells 0
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    incr taps
  } else {
    incr cells
  }
}
puts "place: $cells cells placed, besides $taps taps and end caps"
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -digits 3
puts "place: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 3] ps"
puts "place: worst hold slack [sta::format_time [sta::worst_slack_cmd min] 3] ps"
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Estimate congestion by a trial global route, after the database is saved
global_route -allow_congestion -congestion_report_file $build_dir/3_place_congestion.rpt
