# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
  }
  return $iterm
}

# Trace a pin back through buffers, inverters and clock gates to a port or a register
proc trace_back {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [output_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [input_pin $inst A]
    } else {
      return [list cell $inst]
    }
  }
  return {}
}

# Sort the scan flops by clock domain
set domains {core_clk {} cfg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [trace_back [$inst findITerm CLK]] kind root
  if {$kind ne "port" || ![dict exists $domains $root]} {
    error "scan_stitch: clock of [$inst getName] does not trace to core_clk or cfg_clk"
  }
  dict lappend domains $root $inst
}

# Mark the first stage of each synchroniser (aln_sync's first_q, or under u_sync), which no chain may end on
proc sync_group {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(.*)[./](first_q|second_q)(\[[0-9]+\])?(\$|$)} $name -> group]} {
    return $group
  }
  if {[regexp {^(.*u_sync[^./]*)[./]} $name -> group]} {
    return $group
  }
  return ""
}
set first_stage {}
dict for {clock flops} $domains {
  foreach inst $flops {
    set group [sync_group [$inst getName]]
    if {$group eq ""} {
      continue
    }
    lassign [trace_back [$inst findITerm D]] kind source
    if {$kind ne "cell" || [sync_group [$source getName]] ne $group} {
      dict set first_stage [$inst getName] 1
    }
  }
}
puts "scan_stitch: [dict size $first_stage] synchroniser first stages"

# Split a domain into vertical strips of equal count, each run up its west half and down its east half
proc order_chains {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set by_x {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend by_x [lindex $entry 1]
  }
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    set up {}
    set down {}
    foreach inst [lrange $strip 0 [expr {$half - 1}]] {
      lappend up [list [lindex [$inst getLocation] 1] $inst]
    }
    foreach inst [lrange $strip $half end] {
      lappend down [list [lindex [$inst getLocation] 1] $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $up] {
      lappend order [lindex $entry 1]
    }
    foreach entry [lsort -integer -decreasing -index 0 $down] {
      lappend order [lindex $entry 1]
    }
    lappend chains $order
  }
  return $chains
}

set chains [order_chains [dict get $domains core_clk] $scan_chains_core]
lappend chains {*}[order_chains [dict get $domains cfg_clk] [expr {$scan_chains - $scan_chains_core}]]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Free a scan output from its placeholder driver
proc release_output {net} {
  set driver [output_driver $net]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    set source [output_driver $input]
    if {[llength [$input getITerms]] == 1 && $source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$source getInst]
    }
  }
}

set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position clock instance (SDFH shifts QN, so each stage inverts)"
set buffer_master [$db findMaster $scan_buffer]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set clock [expr {$chain < $scan_chains_core ? "core_clk" : "cfg_clk"}]

  # Keep synchroniser first stages off the chain end
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k >= 0 && [dict exists $first_stage [[lindex $order $k] getName]]} {incr k -1} {}
  if {$k < 0} {
    error "scan_stitch: chain $chain holds only synchroniser first stages"
  }
  if {$k != $last} {
    set end [lindex $order $k]
    set order [concat [lreplace $order $k $k] [list $end]]
  }

  # Connect scan in, each QN to the next SI, and the last QN to scan out through a buffer
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
    puts $chain_file "$chain $position $clock [$inst getName]"
    incr position
  }
  set out_net [port_net "scan_out\[$chain\]"]
  release_output $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set end_location [[lindex $order end] getLocation]
  $buffer setLocation {*}$end_location
  $buffer setPlacementStatus PLACED
  puts [format "scan_stitch: chain %2d %-8s %5d flops, ends on %s" $chain $clock [llength $order] [[lindex $order end] getName]]
}
close $chain_file
global_connect
