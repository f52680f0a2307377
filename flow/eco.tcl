# Timing ECO on the routed design

source [file join [file dirname [info script]] read_design.tcl]

read_db $build_dir/6_final.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the parasitics of OpenROAD's extraction of the routed stage
set spef $build_dir/6_final_rc.spef
if {![file exists $spef]} {
  error "eco: no $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Read the constraints after the parasitics
# The port budgets count from the register clock pin nearest the mean
# arrival, which the SDC chooses as it is read. Chosen on the extracted tree,
# it is the pin that sign-off chooses; chosen before, it arrived 5.7 ps later
# at FF and hid a 14.4 ps hold slack from scan_in[0].
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Record every cell before the edits
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the routed design with the fillers out
remove_fillers
global_route -start_incremental
repair_design

# Repair the scan enable tree with scan_en free
# The functional constraints hold scan_en at 0, so its tree has no slew in
# them, while sign-off limits it in both modes. An INVx1 there drove nine
# INVx4 at 336 ps against the 320 ps limit.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin $eco_scan_hold_margin $eco_setup_margin

# Repair the slew of the new hold cells, then hold where that took it away
# The delay cells drive weakly, and their nets are timed on estimates until
# they are routed, so the slew limits keep 10% in hand here.
repair_design -slew_margin 10
repair_hold $eco_hold_margin $eco_scan_hold_margin $eco_setup_margin

# Hold unchanged cells in place while the new ones are legalised
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $changed] cells added, resized or moved"

# Remove the wires of every net on a changed cell
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental

# Route the touched nets and refill
set drc_report $build_dir/7_eco_drc.rpt
detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $drc_report \
  -verbose 0
check_antennas
filler_placement {FILLER* DECAP*}
global_connect
check_placement

# Save before extraction, which drops the router's patches
set final_dir $build_dir/final
file mkdir $final_dir
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog $build_dir/7_eco.v
file copy -force $build_dir/7_eco.def $final_dir/$top.def
write_verilog $final_dir/$top.v
write_sdc $final_dir/$top.sdc

# Stop on any marker that the router left
set handle [open $drc_report]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco: $markers routing violations"
if {$markers > 0} {
  error "eco: detailed routing left $markers violations, see $drc_report"
}

# Report timing on new parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_eco.spef
}
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -digits 3
  report_checks -path_delay min -scenes $corner -digits 3
  puts [format "eco: %s setup %.1f ps, hold %.1f ps" $corner [corner_slack max $corner] [corner_slack min $corner]]
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
