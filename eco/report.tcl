# EVENTS on the spare cells: timing of the fix

source [file join [file dirname [info script]] .. flow read_design.tcl]
source [file join [file dirname [info script]] settings.tcl]

proc fail {message} {
  puts "eco_timing: FAIL, $message"
  exit 1
}

# Load the final layout with its extracted parasitics
read_db $eco_dir/8_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set spef $eco_dir/8_eco_rc.spef
if {![file exists $spef]} {
  fail "no $spef"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Report the worst paths of the block
foreach corner {slow fast} {
  puts [format "eco_timing: %s setup %.1f ps, hold %.1f ps" $corner [corner_slack max $corner] [corner_slack min $corner]]
}

# List every path end that the fix made or rewired
# These are the new flops' data and scan inputs, the read data flops and
# the scan inputs that now follow a new flop.
set ends {}
set stream [open $eco_dir/events_map.txt]
while {[gets $stream line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set inst [lindex $line 1]
  set cell [lindex $line 2]
  if {[string match SDFH* $cell] && "$inst/D" ni $ends} {
    lappend ends $inst/D $inst/SI
  }
}
close $stream
foreach pin [get_pins -quiet {u_regs.rdata_q\[0\]$*/D u_regs.rdata_q\[1\]$*/D}] {
  lappend ends [get_full_name $pin]
}
foreach name {events_sink_wait_scan events_backlog_scan} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  foreach iterm [input_loads $net] {
    lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $ends] != 8} {
  fail "expected 8 new or rewired path ends, found [llength $ends]: $ends"
}

set worst_hold ""
foreach end $ends {
  set pin [get_pins $end]
  set setup [lindex [find_timing_paths -path_delay max -to $pin -scenes slow] 0]
  set hold [lindex [find_timing_paths -path_delay min -to $pin -scenes fast] 0]
  if {$setup eq "" || $hold eq ""} {
    fail "no timed path into $end"
  }
  set hold_ps [get_property $hold slack]
  if {$worst_hold eq "" || $hold_ps < $worst_hold} {
    set worst_hold $hold_ps
  }
  puts [format "eco_timing: end %-46s setup SS %7.1f ps from %-40s hold FF %6.1f ps from %s" $end \
    [get_property $setup slack] [get_full_name [get_property $setup startpoint]] \
    $hold_ps [get_full_name [get_property $hold startpoint]]]
}
puts [format "eco_timing: worst hold at FF on a new or rewired end %.1f ps (margin %g ps)" $worst_hold $eco_link_hold_margin]
