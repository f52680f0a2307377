# Setup endpoints by unit

source [file join [file dirname [info script]] .. flow read_design.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
set database $build_dir/$stage.odb
set limit_ps [expr {[info exists ::env(SLACK_LIMIT_PS)] ? $::env(SLACK_LIMIT_PS) : 200}]
set report_file $build_dir/setup_groups_$stage.txt

proc fail {message} {
  puts "setup_groups: FAIL, $message"
  exit 1
}

if {![file exists $database]} {
  fail "no $database"
}

# Load the stage with its tree and parasitics
read_db $database
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set spef $build_dir/${stage}_rc.spef
set ::clock_tree_built [expr {![string match 3_* $stage]}]
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set wires "parasitics from $spef"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "setup_groups: $stage at core_clk [get_property [get_clocks core_clk] period] ps, $wires"

# List every endpoint under the limit at the slow corner
with_output_to_variable listing {
  report_checks -path_delay max -scenes slow -format end -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit_ps
}
set endpoints {}
foreach line [split $listing \n] {
  if {[regexp {^(\S+)\s+(\([^)]*\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin - required arrival slack]} {
    dict set endpoints $pin $slack
  }
}
if {![dict size $endpoints] && ![regexp {No paths} $listing]} {
  fail "no endpoint read from the slack listing"
}

# Name the group of an endpoint by its unit
proc group_of {pin} {
  if {![string match *.* $pin] && ![string match */* $pin]} {
    return "port $pin"
  }
  set parts [split [lindex [split $pin /] 0] .]
  set unit [lindex $parts 0]
  if {$unit in {u_match_refit u_extractor}} {
    set inner [lindex $parts 1]
    if {[regexp {^(u_\w+|g_\w+)} $inner -> name]} {
      if {$name eq "u_refit" && [lindex $parts 2] eq "u_solver"} {
        set name u_refit.u_solver
      }
      return "$unit.$name"
    }
  }
  return $unit
}

# Count endpoints by group under each step of slack
set steps {0 42 83 167}
set counts {}
set worst {}
dict for {pin slack} $endpoints {
  set group [group_of $pin]
  if {[regexp {^port } $group]} {
    set group ports
  }
  if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slack $pin]
  }
  foreach step $steps {
    if {$slack < $step} {
      dict incr counts "$group,$step"
    }
  }
}

set handle [open $report_file w]
puts $handle [format "%-32s %9s  %s" group worst_ps "endpoints under [join $steps { / }] ps"]
foreach group [lsort [dict keys $worst]] {
  set row {}
  foreach step $steps {
    lappend row [expr {[dict exists $counts "$group,$step"] ? [dict get $counts "$group,$step"] : 0}]
  }
  puts $handle [format "%-32s %9.1f  %s   %s" $group [lindex [dict get $worst $group] 0] [join $row { / }] \
    [lindex [dict get $worst $group] 1]]
}
close $handle
puts "setup_groups: [dict size $endpoints] endpoints under $limit_ps ps, by group in $report_file"
set handle [open $report_file]
puts [read $handle]
close $handle
