# core_clk insertion and skew

source [file join [file dirname [info script]] .. flow read_design.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
set insertion_limit 350.0
set skew_limit 80.0

# Load the stage with the built tree
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Read extracted parasitics where the stage has them
set spef $build_dir/${stage}_rc.spef
if {![file exists $spef]} {
  set spef $build_dir/$stage.spef
}
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  puts "clock_report: $stage has no parasitics, estimating from placement"
  estimate_parasitics -placement
}

# Collect register and macro clock pins
# Clock gates are not sinks: their outputs start branches of the tree.
set sinks {}
set macro_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [$pin instance]
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  if {[get_property $cell is_macro]} {
    continue
  }
  lappend sinks [get_full_name $pin]
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match *clk [[$iterm getMTerm] getName]]} {
      lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set register_count [llength $sinks]
lappend sinks {*}$macro_pins
puts "clock_report: $stage, $register_count register clock pins and [llength $macro_pins] macro clock pins"
if {$register_count == 0 || [llength $macro_pins] != 16} {
  puts "clock_report: FAIL, expected registers and 16 macro clock pins on core_clk"
  exit 1
}

# Measure the rising-edge arrival at every sink
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  list $early $late
}
set failed 0
foreach corner {slow fast} {
  set lates {}
  set macro_lates {}
  set worst_pin ""
  set worst 0.0
  set first_pin ""
  set first 1e9
  foreach pin $sinks {
    set arrival [rise_arrival $pin $corner]
    if {$arrival eq ""} {
      puts "clock_report: FAIL, no core_clk arrival at $pin ($corner)"
      exit 1
    }
    set late [lindex $arrival 1]
    lappend lates $late
    if {$pin in $macro_pins} {
      lappend macro_lates $late
    }
    if {$late > $worst} {
      set worst $late
      set worst_pin $pin
    }
    if {$late < $first} {
      set first $late
      set first_pin $pin
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  set skew [expr {$worst - $first}]
  puts [format "clock_report: %-4s insertion %6.1f ps (%s)" $corner $worst $worst_pin]
  puts [format "clock_report: %-4s earliest  %6.1f ps (%s)" $corner $first $first_pin]
  puts [format "clock_report: %-4s mean %6.1f ps, skew %5.1f ps, macros %6.1f to %6.1f ps" \
    $corner $mean $skew [tcl::mathfunc::min {*}$macro_lates] [tcl::mathfunc::max {*}$macro_lates]]
  if {$corner eq "slow" && $worst > $insertion_limit} {
    puts [format "clock_report: FAIL, insertion %.1f ps over %.0f ps at %s" $worst $insertion_limit $corner]
    set failed 1
  }
  if {$skew > $skew_limit} {
    puts [format "clock_report: FAIL, skew %.1f ps over %.0f ps at %s" $skew $skew_limit $corner]
    set failed 1
  }
}

if {$failed} {
  exit 1
}
puts "clock_report: PASS"
