# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] scan_common.tcl]
set domains [scan_domains]
set first_stage [sync_first_stages $domains]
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

set buffer_master [$db findMaster $scan_buffer]
set stitched {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [end_off_first_stage [lindex $chains $chain] $first_stage]
  set clock [expr {$chain < $scan_chains_core ? "core_clk" : "cfg_clk"}]

  # Connect scan in, each QN to the next SI, and the last QN to scan out through a buffer
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst QN]
  }
  set out_net [port_net "scan_out\[$chain\]"]
  release_output $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  # Keep the chain-end buffer, which setup repair removes as redundant beside
  # the output port's buffer, while the chain order after the tree needs it
  $buffer setDoNotTouch 1
  set end_location [[lindex $order end] getLocation]
  $buffer setLocation {*}$end_location
  $buffer setPlacementStatus PLACED
  lappend stitched $order
  puts [format "scan_stitch: chain %2d %-8s %5d flops, ends on %s" $chain $clock [llength $order] [[lindex $order end] getName]]
}
write_chain_file $build_dir/3_place_chains.txt $stitched $scan_chains_core
global_connect
