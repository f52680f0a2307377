# Scan chain helpers

source [file join [file dirname [info script]] spares_common.tcl]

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
    } elseif {[is_repeater $inst]} {
      set iterm [input_pin $inst A]
    } else {
      return [list cell $inst]
    }
  }
  return {}
}

# Sort the scan flops by the clock port that they trace to
proc scan_domains {} {
  set domains {core_clk {} cfg_clk {}}
  foreach inst [[ord::get_db_block] getInsts] {
    # Spare flops stay off the chains until a metal fix joins them
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} {
      continue
    }
    lassign [trace_back [$inst findITerm CLK]] kind root
    if {$kind ne "port" || ![dict exists $domains $root]} {
      error "scan: clock of [$inst getName] does not trace to core_clk or cfg_clk"
    }
    dict lappend domains $root $inst
  }
  return $domains
}

# Synchroniser of a flop: aln_sync's first_q and second_q, or a u_sync instance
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

# Names of the synchronisers' first stages, which no chain may end on
proc sync_first_stages {domains} {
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
  return $first_stage
}

# Move the last flop that is no synchroniser first stage to the chain end
proc end_off_first_stage {order first_stage} {
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k >= 0 && [dict exists $first_stage [[lindex $order $k] getName]]} {incr k -1} {}
  if {$k < 0} {
    error "scan: a chain holds only synchroniser first stages"
  }
  if {$k != $last} {
    set end [lindex $order $k]
    set order [concat [lreplace $order $k $k] [list $end]]
  }
  return $order
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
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

# Write the chain file that the floorplan check and the scan shift test read
proc write_chain_file {path chains core_chains} {
  set handle [open $path w]
  puts $handle "# chain position clock instance (SDFH shifts QN, so each stage inverts)"
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set clock [expr {$chain < $core_chains ? "core_clk" : "cfg_clk"}]
    set position 0
    foreach inst [lindex $chains $chain] {
      puts $handle "$chain $position $clock [$inst getName]"
      incr position
    }
  }
  close $handle
}
