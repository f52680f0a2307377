# Scan chain order along the clock tree

source [file join [file dirname [info script]] scan_common.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set domains [scan_domains]
set first_stage [sync_first_stages $domains]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Clock arrival at a register at the fast corner, in ps
proc fast_arrival {inst} {
  set pin "[$inst getName]/CLK"
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if {![regexp {\((core_clk|cfg_clk) \^\) r\s+[-0-9.]+:([-0-9.]+)} $text -> clock late]} {
    error "scan_order: no clock arrival at $pin"
  }
  return $late
}

# Leaf net and clock gate of a register
set gate_of_leaf {}
proc leaf_gate {net} {
  global gate_of_leaf
  set name [$net getName]
  if {![dict exists $gate_of_leaf $name]} {
    set current $net
    set gate ""
    for {set depth 0} {$depth < 64 && $gate eq ""} {incr depth} {
      foreach bterm [$current getBTerms] {
        set gate [$bterm getName]
      }
      set driver [output_driver $current]
      if {$gate ne "" || $driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate [$inst getName]
      } elseif {[is_repeater $inst]} {
        set current [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    if {$gate eq ""} {
      error "scan_order: clock net $name traces to no gate or port"
    }
    dict set gate_of_leaf $name $gate
  }
  return [dict get $gate_of_leaf $name]
}

# Index of a point on a Hilbert curve over a 1024 x 1024 grid
proc hilbert_index {x y} {
  set index 0
  for {set size 512} {$size > 0} {set size [expr {$size / 2}]} {
    set rx [expr {($x & $size) > 0}]
    set ry [expr {($y & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {1023 - $x}]
        set y [expr {1023 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Source flop of a scan input, through any buffers and inverters
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [output_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Measure the links of the chains as they stand
set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy])}]
set before 0
set flop_data {}
dict for {clock flops} $domains {
  foreach inst $flops {
    set source [scan_source [$inst findITerm SI]]
    if {$source ne "NULL"} {
      set before [expr {$before + [distance [location $source] [location $inst]]}]
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set xy [location $inst]
    set cell_x [expr {int(1023.0 * ([lindex $xy 0] - [$core xMin]) / $span)}]
    set cell_y [expr {int(1023.0 * ([lindex $xy 1] - [$core yMin]) / $span)}]
    dict set flop_data $inst [list [$clock_net getName] [leaf_gate $clock_net] [fast_arrival $inst] $xy \
      [hilbert_index $cell_x $cell_y]]
  }
}
puts [format "scan_order: %d leaves under %d gates, links %.1f mm long as placed" \
  [dict size $gate_of_leaf] [llength [lsort -unique [dict values $gate_of_leaf]]] [expr {$before / double($dbu) / 1000.0}]]

# Order one leaf's flops from the latest clock to the earliest
# Flops within one arrival step of each other are taken nearest first, so a
# link inside the leaf never sees its capture clock more than a step after
# its launch clock.
proc order_leaf {flops start} {
  global flop_data scan_arrival_step
  set steps {}
  foreach inst $flops {
    set arrival [lindex [dict get $flop_data $inst] 2]
    dict lappend steps [expr {int(floor($arrival / $scan_arrival_step))}] $inst
  }
  set order {}
  set here $start
  foreach step [lsort -integer -decreasing [dict keys $steps]] {
    set left [dict get $steps $step]
    while {[llength $left]} {
      set best 0
      set best_distance {}
      for {set k 0} {$k < [llength $left]} {incr k} {
        set gap [distance $here [lindex [dict get $flop_data [lindex $left $k]] 3]]
        if {$best_distance eq "" || $gap < $best_distance} {
          set best $k
          set best_distance $gap
        }
      }
      set inst [lindex $left $best]
      lappend order $inst
      set here [lindex [dict get $flop_data $inst] 3]
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

# Sequence one domain's flops: gates from the latest to the earliest, leaves
# along a Hilbert curve within each gate, and flops by clock within each leaf
proc domain_sequence {flops} {
  global flop_data
  set leaves {}
  foreach inst $flops {
    dict lappend leaves [lindex [dict get $flop_data $inst] 0] $inst
  }
  set gates {}
  dict for {leaf members} $leaves {
    set gate [lindex [dict get $flop_data [lindex $members 0]] 1]
    set arrivals {}
    set curve {}
    foreach inst $members {
      lappend arrivals [lindex [dict get $flop_data $inst] 2]
      lappend curve [lindex [dict get $flop_data $inst] 4]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set middle [lindex [lsort -integer $curve] [expr {[llength $curve] / 2}]]
    dict lappend gates $gate [list $leaf $mean $middle]
  }
  set gate_order {}
  dict for {gate entries} $gates {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    lappend gate_order [list $gate [expr {$sum / [llength $entries]}]]
  }
  set sequence {}
  set here {0 0}
  foreach gate_entry [lsort -real -decreasing -index 1 $gate_order] {
    foreach entry [lsort -integer -index 2 [dict get $gates [lindex $gate_entry 0]]] {
      set ordered [order_leaf [dict get $leaves [lindex $entry 0]] $here]
      lappend sequence {*}$ordered
      set here [lindex [dict get $flop_data [lindex $ordered end]] 3]
    }
  }
  return $sequence
}

# Cut a sequence into chains of equal length, and run each chain's leaves
# from the latest clock to the earliest, so that a link between two leaves
# seldom sees its capture clock after its launch clock
proc cut_chains {sequence count} {
  global flop_data
  set total [llength $sequence]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set parts {}
    foreach inst [lrange $sequence $first $last] {
      dict lappend parts [lindex [dict get $flop_data $inst] 0] $inst
    }
    set keyed {}
    dict for {leaf members} $parts {
      set arrivals {}
      foreach inst $members {
        lappend arrivals [lindex [dict get $flop_data $inst] 2]
      }
      lappend keyed [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $members]
    }
    set order {}
    foreach entry [lsort -real -decreasing -index 0 $keyed] {
      lappend order {*}[lindex $entry 1]
    }
    lappend chains $order
  }
  return $chains
}

set pieces [cut_chains [domain_sequence [dict get $domains core_clk]] $scan_chains_core]
lappend pieces {*}[cut_chains [domain_sequence [dict get $domains cfg_clk]] [expr {$scan_chains - $scan_chains_core}]]

# Find each chain's start net behind scan_in and the scan-out buffer's input
# The port buffers and any repeaters that repair put behind scan_in stay.
# Repair may have shared the old path to the scan-out buffer with the
# function (an inverter pair whose middle net has functional loads), so
# the new end joins the buffer itself and the old path is removed only where
# nothing else reads it.
proc chain_start {chain} {
  set net [port_net "scan_in\[$chain\]"]
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads [input_loads $net]
    if {[llength $loads] != 1} {
      error "scan_order: scan_in\[$chain\] fans out to [llength $loads] pins"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "SI"} {
      return $net
    }
    if {![is_repeater $inst]} {
      error "scan_order: scan_in\[$chain\] reaches [$inst getName]"
    }
    set net [[$inst findITerm Y] getNet]
  }
  error "scan_order: scan_in\[$chain\] reaches no scan input"
}
proc chain_end {chain} {
  set buffer [[ord::get_db_block] findInst "scan_out_buffer_$chain"]
  if {$buffer eq "NULL"} {
    error "scan_order: no scan_out_buffer_$chain"
  }
  return [$buffer findITerm A]
}
set starts {}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend starts [chain_start $chain]
  lappend ends [chain_end $chain]
}

# Give each core chain the scan ports nearest its two ends
proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set costs {}
for {set piece 0} {$piece < $scan_chains_core} {incr piece} {
  set members [lindex $pieces $piece]
  for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
    set cost [expr {[distance [port_location "scan_in\[$chain\]"] [location [lindex $members 0]]] \
      + [distance [location [lindex $members end]] [port_location "scan_out\[$chain\]"]]}]
    lappend costs [list $cost $piece $chain]
  }
}
set chain_of_piece {}
set taken {}
foreach entry [lsort -integer -index 0 $costs] {
  lassign $entry cost piece chain
  if {![dict exists $chain_of_piece $piece] && ![dict exists $taken $chain]} {
    dict set chain_of_piece $piece $chain
    dict set taken $chain 1
  }
}
set chains [lrepeat $scan_chains {}]
for {set piece 0} {$piece < $scan_chains} {incr piece} {
  set chain [expr {$piece < $scan_chains_core ? [dict get $chain_of_piece $piece] : $piece}]
  lset chains $chain [end_off_first_stage [lindex $pieces $piece] $first_stage]
}

# Take every scan input off its net, and remove repeaters left driving nothing
proc remove_unloaded {net keep} {
  while {$net ne "NULL" && ![dict exists $keep [$net getName]]} {
    if {[llength [input_loads $net]] || [llength [$net getBTerms]]} {
      return 0
    }
    set driver [output_driver $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return 0
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
    incr ::removed_repeaters
  }
}
set keep {}
foreach net $starts {
  dict set keep [$net getName] 1
}
set old_nets {}
dict for {clock flops} $domains {
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      dict set old_nets [[$si getNet] getName] [$si getNet]
      $si disconnect
    }
  }
}
foreach input $ends {
  [$input getInst] setDoNotTouch 0
  dict set old_nets [[$input getNet] getName] [$input getNet]
  $input disconnect
}
set removed_repeaters 0
dict for {name net} $old_nets {
  remove_unloaded $net $keep
}

# Stitch the new order
set after 0
set link_count {}
set positive 0
set worst_skew -1e9
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set previous [lindex $starts $chain]
  set launch ""
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    if {$launch ne ""} {
      lassign [dict get $flop_data $launch] launch_leaf launch_gate launch_arrival launch_xy
      lassign [dict get $flop_data $inst] leaf gate arrival xy
      set after [expr {$after + [distance $launch_xy $xy]}]
      if {$leaf eq $launch_leaf} {
        dict incr link_count "one leaf"
      } elseif {$gate eq $launch_gate} {
        dict incr link_count "leaves of one gate"
      } else {
        dict incr link_count "across gates"
      }
      set skew [expr {$arrival - $launch_arrival}]
      if {$skew > 0} {
        incr positive
      }
      set worst_skew [expr {max($worst_skew, $skew)}]
    }
    set previous [output_net $inst QN]
    set launch $inst
  }
  [lindex $ends $chain] connect $previous
  [[lindex $ends $chain] getInst] setDoNotTouch 1
}
write_chain_file $build_dir/scan_chains.txt $chains $scan_chains_core

# Report the chains
set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
set core_lengths [lrange $lengths 0 [expr {$scan_chains_core - 1}]]
puts [format "scan_order: %d chains, core_clk chains of %d to %d flops, cfg_clk chain of %d" \
  $scan_chains [tcl::mathfunc::min {*}$core_lengths] [tcl::mathfunc::max {*}$core_lengths] [lindex $lengths end]]
dict for {kind count} $link_count {
  puts "scan_order: $count links $kind"
}
puts [format "scan_order: %d links see a later capture clock at FF, at most %.1f ps; %d repeaters removed" \
  $positive $worst_skew $removed_repeaters]
puts [format "scan_order: links %.1f mm long before, %.1f mm after" \
  [expr {$before / double($dbu) / 1000.0}] [expr {$after / double($dbu) / 1000.0}]]
