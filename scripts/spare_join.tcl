# Spare flop join cost

source [file join [file dirname [info script]] .. flow read_design.tcl]
source [file join [file dirname [info script]] .. flow scan_common.tcl]

proc fail {message} {
  puts "spare_join: FAIL, $message"
  exit 1
}

proc note {message} {
  puts "spare_join  $message"
}

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
set database $build_dir/$stage.odb
set spef $build_dir/${stage}_rc.spef
set spare_list $build_dir/spares.txt
set chain_list $build_dir/scan_chains.txt
foreach file [list $database $spef $spare_list $chain_list] {
  if {![file exists $file]} {
    fail "no $file"
  }
}

# Load the stage with its tree and extracted parasitics
# The database is changed in memory only and never written back.
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
note "$stage loaded, extracted parasitics from $spef"

# Read the spare list
set group_kind {}
set stream [open $spare_list]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 7} {
    fail "line of $spare_list not understood: $line"
  }
  lassign $fields name cell group kind
  dict set group_kind $group $kind
}
close $stream
if {![dict size $group_kind]} {
  fail "no spare groups in $spare_list"
}

# Measure positions and distances by placement, in um
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre [$iterm getInst]]
  }
  list $x $y
}

proc microns {a b} {
  global dbu
  lassign $a ax ay
  lassign $b bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}
}

proc spare_flop {group} {
  format "%s%02d_flop_0" $::spare_prefix $group
}

# Choose the groups: four control groups spread over the list and the grid
# group nearest the core centre, or the groups named in SPARE_GROUPS
if {[info exists ::env(SPARE_GROUPS)] && [string trim $::env(SPARE_GROUPS)] ne ""} {
  set groups {}
  foreach group $::env(SPARE_GROUPS) {
    if {![string is digit -strict $group] || ![dict exists $group_kind [scan $group %d]]} {
      fail "group $group is not in $spare_list"
    }
    lappend groups [scan $group %d]
  }
} else {
  set by_kind {}
  dict for {group kind} $group_kind {
    dict lappend by_kind $kind $group
  }
  if {![dict exists $by_kind control] || ![dict exists $by_kind grid]} {
    fail "$spare_list has no control or no grid group"
  }
  set control [lsort -integer [dict get $by_kind control]]
  set count [expr {min(4, [llength $control])}]
  set groups {}
  for {set k 0} {$k < $count} {incr k} {
    set index [expr {$count > 1 ? round($k * ([llength $control] - 1) / double($count - 1)) : 0}]
    lappend groups [lindex $control $index]
  }
  set core [$block getCoreArea]
  set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set best ""
  foreach group [dict get $by_kind grid] {
    set inst [$block findInst [spare_flop $group]]
    if {$inst eq "NULL"} {
      fail "no instance [spare_flop $group]"
    }
    set distance [microns [centre $inst] $middle]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  lappend groups $best
}
note "trials on groups $groups"

# Read the chains in shift order
set links {}
set previous {}
set stream [open $chain_list]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> chain position clock name]} {
    fail "line of $chain_list not understood: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "chain $chain position $position: no instance $name"
  }
  if {[llength $previous] && [lindex $previous 0] == $chain} {
    lappend links [list $chain [lindex $previous 1] [lindex $previous 2] $inst]
  }
  set previous [list $chain $position $inst]
}
close $stream
note "[llength $links] links in $chain_list"

# Find the core_clk leaves and their sinks' centroids
# A leaf is a net on a functional flop's clock pin that a clock buffer of the
# tree drives, and that traces back to the core_clk port.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} {
    continue
  }
  set driver [output_driver $net]
  if {$driver eq "NULL"} {
    continue
  }
  set buffered [regexp {^BUF} [[[$driver getInst] getMaster] getName]]
  if {!$buffered && ![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  if {[trace_back [$inst findITerm CLK]] ne {port core_clk}} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks [input_loads $net]
  foreach iterm $sinks {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set leaves $net [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}
if {![dict size $leaves]} {
  fail "no core_clk leaf found"
}
note "[dict size $leaves] core_clk leaves"

# Trace a scan input back through buffers and hold cells
proc scan_driver {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [output_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return $driver
  }
  return NULL
}

# Find the distance to the nearest pin already on a net
proc nearest_pin {net xy {except NULL}} {
  set best ""
  foreach iterm [$net getITerms] {
    if {$iterm eq $except || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set distance [microns [pin_xy $iterm] $xy]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  if {$best eq ""} {
    fail "net [$net getName] has no pin to join"
  }
  return $best
}

# Find a pin in the timing graph
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    fail "pin $name is missing in the timing graph"
  }
  return $pins
}

# Pick the leaf and the link of every trial
set trials {}
foreach group $groups {
  set spare [$block findInst [spare_flop $group]]
  if {$spare eq "NULL"} {
    fail "group $group has no [spare_flop $group]"
  }
  set tie [$block findNet [spare_tie_net $group]]
  if {$tie eq "NULL"} {
    fail "group $group has no tie net [spare_tie_net $group]"
  }
  foreach pin {CLK D SE SI QN} {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$spare getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$pin eq "QN" ? $net ne "NULL" : $net ne $tie} {
      fail "[$spare getName]/$pin is not as the spare step left it"
    }
  }
  set here [centre $spare]

  set leaf ""
  dict for {net centroid} $leaves {
    set distance [microns $centroid $here]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }

  set link ""
  foreach entry $links {
    lassign $entry chain position launch capture
    if {[[$launch findITerm CLK] getNet] ne $leaf || [[$capture findITerm CLK] getNet] ne $leaf} {
      continue
    }
    set distance [expr {[microns [centre $launch] $here] + [microns [centre $capture] $here]}]
    if {$link eq "" || $distance < $link_distance} {
      set link $entry
      set link_distance $distance
    }
  }
  if {$link eq ""} {
    fail "group $group: no scan link inside leaf [$leaf getName]"
  }
  lassign $link chain position launch capture
  set source [scan_driver [$capture findITerm SI]]
  if {$source eq "NULL" || [$source getInst] ne $launch || [[$source getMTerm] getName] ne "QN"} {
    fail "group $group: [$capture getName]/SI is not driven from [$launch getName]/QN"
  }
  set scan_net [[$capture findITerm SI] getNet]
  set enable_net [[$capture findITerm SE] getNet]
  if {$enable_net eq "NULL"} {
    fail "group $group: [$capture getName]/SE has no net"
  }
  dict set trials $group [dict create spare $spare tie $tie leaf $leaf launch $launch capture $capture \
    chain $chain position $position scan_net $scan_net enable_net $enable_net]
  note [format "g%02d %s: leaf %s, %d sinks, centroid %.1f um away; link chain %d positions %d to %d, %.1f um of flop distance" \
    $group [dict get $group_kind $group] [$leaf getName] [llength [input_loads $leaf]] $leaf_distance \
    $chain $position [expr {$position + 1}] $link_distance]
}

# Read the late rising arrival at a clock pin, in ps
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r\s+[-0-9.]+:([-0-9.]+)} $text -> late]} {
    fail "no core_clk arrival at [get_full_name $pin] ($corner)"
  }
  return $late
}

# Collect the arrivals at every core_clk register clock pin, clock gates and macros aside
proc register_arrivals {corner} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [$pin instance]
    if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [arrival $pin $corner]
  }
  if {![dict size $arrivals]} {
    fail "no core_clk register clock pins"
  }
  return $arrivals
}

proc spread {arrivals} {
  set values [dict values $arrivals]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# Find the worst slack and start point of the paths into a pin
proc pin_slack {min_max corner pin} {
  set paths [find_timing_paths -path_delay $min_max -to $pin -scenes $corner]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]]
}

proc required_slack {min_max corner iterm} {
  set result [pin_slack $min_max $corner [sta_pin $iterm]]
  if {$result eq ""} {
    fail "no $min_max path into [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($corner)"
  }
  return $result
}

# Name a trial's leaf sinks as the timing graph does
proc leaf_pins {trial} {
  set pins {}
  foreach iterm [input_loads [dict get $trial leaf]] {
    lappend pins [get_full_name [sta_pin $iterm]]
  }
  return $pins
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Measure the unchanged design: clock arrivals and the old links
proc measure_before {label} {
  global trials group_kind
  set result {}
  foreach corner {slow fast} {
    set arrivals [register_arrivals $corner]
    dict set result $corner arrivals $arrivals
    dict set result $corner skew [spread $arrivals]
  }
  dict for {group trial} $trials {
    set capture [dict get $trial capture]
    foreach corner {slow fast} {
      set values {}
      foreach pin [leaf_pins $trial] {
        if {![dict exists $result $corner arrivals $pin]} {
          fail "leaf sink $pin has no arrival in the register set ($corner)"
        }
        lappend values [dict get $result $corner arrivals $pin]
      }
      dict set result $group $corner [mean $values]
    }
    dict set result $group hold [lindex [required_slack min fast [$capture findITerm SI]] 0]
    dict set result $group setup [lindex [required_slack max slow [$capture findITerm SI]] 0]
    puts [format "spare_join: g%02d %-7s %-9s leaf mean SS %6.1f FF %6.1f ps, skew SS %5.1f FF %5.1f ps, old link hold FF %6.1f setup SS %6.1f ps" \
      $group [dict get $group_kind $group] $label [dict get $result $group slow] [dict get $result $group fast] \
      [dict get $result slow skew] [dict get $result fast skew] [dict get $result $group hold] [dict get $result $group setup]]
  }
  return $result
}

# Lift dont_touch on what the join edits, keeping the flags to put back
# The spare flops are dont_touch, and the database refuses to change the
# connections of a dont_touch instance.
proc lift_dont_touch {objects} {
  set lifted {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend lifted $object
    }
  }
  return $lifted
}

proc move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Join a spare into a leaf and a link, A to the spare to B
proc join_spare {trial} {
  dict with trial {
    set lifted [lift_dont_touch [list $spare $tie $leaf $scan_net $enable_net $capture]]
    move [$spare findITerm CLK] $leaf
    move [$spare findITerm SI] $scan_net
    move [$spare findITerm SE] $enable_net
    set new_net [output_net $spare QN]
    move [$capture findITerm SI] $new_net
  }
  return [list $lifted $new_net]
}

proc undo_join {trial lifted new_net} {
  dict with trial {
    move [$capture findITerm SI] $scan_net
    [$spare findITerm QN] disconnect
    odb::dbNet_destroy $new_net
    foreach pin {CLK SI SE} {
      move [$spare findITerm $pin] $tie
    }
  }
  foreach object $lifted {
    $object setDoNotTouch 1
  }
}

# Measure the extracted design for reference
note "before, extracted parasitics (reference only)"
measure_before extracted

# Measure the unchanged design on estimated parasitics
# The new and changed nets have no extraction, so the before and after
# figures are both taken on placement estimates to keep one basis.
estimate_parasitics -placement
puts "spare_join: before and after are timed on estimate_parasitics -placement, since the new nets have no extraction"
puts "spare_join: skew is the maximum minus the minimum rising arrival over every core_clk register clock pin (macros and clock gates aside), with the spare counted after the join"
puts "spare_join: a new wire is the Manhattan distance by placement from a spare pin to the nearest pin already on its net, and from the spare's QN to B's SI"
puts "spare_join: the spare's D stays on its tie net, so it has no timing path and is listed as tied"
set before [measure_before estimated]

# Join, measure and undo each trial
set rows {}
dict for {group trial} $trials {
  set spare [dict get $trial spare]
  set capture [dict get $trial capture]
  set leaf [dict get $trial leaf]
  set old_pins [leaf_pins $trial]

  # Measure the new wires before the nets change
  set clock_wire [nearest_pin $leaf [pin_xy [$spare findITerm CLK]]]
  set scan_wire [nearest_pin [dict get $trial scan_net] [pin_xy [$spare findITerm SI]] [$capture findITerm SI]]
  set enable_wire [nearest_pin [dict get $trial enable_net] [pin_xy [$spare findITerm SE]]]
  set qn_wire [microns [pin_xy [$spare findITerm QN]] [pin_xy [$capture findITerm SI]]]

  lassign [join_spare $trial] lifted new_net
  estimate_parasitics -placement
  note [format "g%02d joined: [$spare getName] on [$leaf getName], SI after [[dict get $trial launch] getName], QN to [$capture getName]/SI" $group]

  # Measure clock arrivals at the leaf and over the tree
  set row [dict create group $group]
  foreach corner {slow fast} {
    set arrivals [register_arrivals $corner]
    set changes {}
    foreach pin $old_pins {
      lappend changes [expr {[dict get $arrivals $pin] - [dict get $before $corner arrivals $pin]}]
    }
    set spare_pin [get_full_name [sta_pin [$spare findITerm CLK]]]
    if {![dict exists $arrivals $spare_pin]} {
      fail "g$group: the spare's clock pin is not a core_clk register after the join"
    }
    dict set row $corner min [tcl::mathfunc::min {*}$changes]
    dict set row $corner max [tcl::mathfunc::max {*}$changes]
    dict set row $corner mean [mean $changes]
    dict set row $corner skew [spread $arrivals]
    dict set row $corner spare [expr {[dict get $arrivals $spare_pin] - [dict get $before $group $corner]}]
  }

  # Measure hold and setup on the two new links and at the spare's D
  lassign [required_slack min fast [$spare findITerm SI]] spare_hold spare_start
  lassign [required_slack min fast [$capture findITerm SI]] capture_hold capture_start
  lassign [required_slack max slow [$spare findITerm SI]] spare_setup
  lassign [required_slack max slow [$capture findITerm SI]] capture_setup
  if {![string match "[$spare getName]/*" $capture_start]} {
    fail "g$group: hold into [$capture getName]/SI starts at $capture_start, not the spare"
  }
  dict set row spare_hold $spare_hold
  dict set row capture_hold $capture_hold
  dict set row spare_setup $spare_setup
  dict set row capture_setup $capture_setup
  set data [$spare findITerm D]
  set data_hold [pin_slack min fast [sta_pin $data]]
  if {$data_hold ne ""} {
    dict set row data_hold [format %.1f [lindex $data_hold 0]]
  } elseif {[$data getNet] eq [dict get $trial tie]} {
    dict set row data_hold tied
  } else {
    fail "g$group: no hold path into [$spare getName]/D"
  }
  report_checks -path_delay min -to [sta_pin [$spare findITerm SI]] -scenes fast -format full
  report_checks -path_delay min -to [sta_pin [$capture findITerm SI]] -scenes fast -format full
  note [format "g%02d spare SI from %s, spare clock %+.1f ps (SS) %+.1f ps (FF) against the leaf mean" \
    $group $spare_start [dict get $row slow spare] [dict get $row fast spare]]
  dict set row wires [list $clock_wire $scan_wire $qn_wire $enable_wire]

  # Undo the join and check that the timing is back where it was
  undo_join $trial $lifted $new_net
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set arrivals [register_arrivals $corner]
    foreach pin $old_pins {
      if {abs([dict get $arrivals $pin] - [dict get $before $corner arrivals $pin]) > 0.01} {
        fail "g$group: $pin did not return to its arrival after the undo ($corner)"
      }
    }
    if {abs([spread $arrivals] - [dict get $before $corner skew]) > 0.01} {
      fail "g$group: skew did not return after the undo ($corner)"
    }
  }
  set restored [lindex [required_slack min fast [$capture findITerm SI]] 0]
  if {abs($restored - [dict get $before $group hold]) > 0.01} {
    fail "g$group: hold at [$capture getName]/SI did not return after the undo"
  }

  lappend rows $row
  lassign [dict get $row wires] clock_wire scan_wire qn_wire enable_wire
  puts [format "spare_join: g%02d %-7s leaf %2d sinks | SS leaf %+5.2f/%+5.2f/%+5.2f ps skew %5.2f->%5.2f | FF leaf %+5.2f/%+5.2f/%+5.2f ps skew %5.2f->%5.2f | FF hold A-spare %5.1f spare-B %5.1f (was %5.1f) D %s | SS setup A-spare %6.1f spare-B %6.1f (was %6.1f) | wire CLK %4.1f SI %4.1f QN %4.1f SE %4.1f um" \
    $group [dict get $group_kind $group] [llength $old_pins] \
    [dict get $row slow min] [dict get $row slow max] [dict get $row slow mean] [dict get $before slow skew] [dict get $row slow skew] \
    [dict get $row fast min] [dict get $row fast max] [dict get $row fast mean] [dict get $before fast skew] [dict get $row fast skew] \
    $spare_hold $capture_hold [dict get $before $group hold] [dict get $row data_hold] \
    $spare_setup $capture_setup [dict get $before $group setup] \
    $clock_wire $scan_wire $qn_wire $enable_wire]
}

# Report the worst of each figure over the trials
set worst {}
foreach row $rows {
  set group [dict get $row group]
  lassign [dict get $row wires] clock_wire scan_wire qn_wire enable_wire
  foreach {key value better} [list \
      slow_leaf [dict get $row slow max] max fast_leaf [dict get $row fast max] max \
      slow_skew [dict get $row slow skew] max fast_skew [dict get $row fast skew] max \
      hold [expr {min([dict get $row spare_hold], [dict get $row capture_hold])}] min \
      setup [expr {min([dict get $row spare_setup], [dict get $row capture_setup])}] min \
      wire [expr {max($clock_wire, $scan_wire, $qn_wire, $enable_wire)}] max] {
    if {![dict exists $worst $key] || ($better eq "max" ? $value > [lindex [dict get $worst $key] 0] : $value < [lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $value [format g%02d $group]]
    }
  }
}
proc worst_of {key} {
  lindex [dict get $::worst $key] 0
}
proc worst_at {key} {
  lindex [dict get $::worst $key] 1
}
puts [format "spare_join: worst of %d trials | SS leaf %+5.2f ps (%s), skew %5.2f ps (was %5.2f) | FF leaf %+5.2f ps (%s), skew %5.2f ps (was %5.2f) | FF hold %5.1f ps (%s, ECO scan margin %g ps) | SS setup %6.1f ps (%s) | longest new wire %4.1f um (%s)" \
  [llength $rows] [worst_of slow_leaf] [worst_at slow_leaf] [worst_of slow_skew] [dict get $before slow skew] \
  [worst_of fast_leaf] [worst_at fast_leaf] [worst_of fast_skew] [dict get $before fast skew] \
  [worst_of hold] [worst_at hold] $eco_scan_hold_margin [worst_of setup] [worst_at setup] [worst_of wire] [worst_at wire]]
