# Hold buffers by endpoint class

source [file join [file dirname [info script]] .. flow read_design.tcl]
source $flow_dir/spares_common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_eco"}]
set database $build_dir/$stage.odb
if {![file exists $database]} {
  puts "hold_classes: FAIL, no $database"
  exit 1
}

proc fail {message} {
  puts "hold_classes: FAIL, $message"
  exit 1
}

# Load the stage with its tree and parasitics
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set spef $build_dir/${stage}_rc.spef
if {![file exists $spef]} {
  set spef $build_dir/$stage.spef
}
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "hold_classes: $stage with parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "hold_classes: $stage with parasitics estimated from placement"
}
set block [ord::get_db_block]

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master_of $inst]]
}

# Find the leaf net and the clock gate of every register
# A leaf is the clock net on the register's clock pin. Its gate is the first
# clock gate on the way back to the clock port, or the port for an ungated leaf.
set gate_of_leaf {}
proc leaf_gate {net} {
  global gate_of_leaf
  set name [$net getName]
  if {[dict exists $gate_of_leaf $name]} {
    return [dict get $gate_of_leaf $name]
  }
  set current $net
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$current getBTerms] {
      set gate "port:[$bterm getName]"
    }
    if {$gate ne ""} {
      break
    }
    set driver [output_driver $current]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [master_of $inst]]} {
      set gate [$inst getName]
      break
    }
    if {![regexp {^(BUF|INV|CKINV)} [master_of $inst]]} {
      break
    }
    set current [[$inst findITerm A] getNet]
  }
  if {$gate eq ""} {
    fail "clock net $name traces to no gate or port"
  }
  dict set gate_of_leaf $name $gate
  return $gate
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [master_of $inst]] || [is_spare $inst]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    fail "[$inst getName] has no clock"
  }
  dict set flops $inst [list [$clock_net getName] [leaf_gate $clock_net]]
}
set gates {}
dict for {leaf gate} $gate_of_leaf {
  dict incr gates $gate
}
puts "hold_classes: [dict size $flops] scan flops on [dict size $gate_of_leaf] leaves under [dict size $gates] gates or ports"

# Launch flop of a scan input, through any buffers and inverters
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [output_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [master_of $inst]]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[string match SDFH* [master_of $inst]] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    }
    return [list cell $inst]
  }
  return {}
}

# Class of a scan link from its two flops
proc link_class {launch capture} {
  global flops
  lassign [dict get $flops $launch] launch_leaf launch_gate
  lassign [dict get $flops $capture] capture_leaf capture_gate
  if {$launch_leaf eq $capture_leaf} {
    return "scan link, one leaf"
  }
  if {$launch_gate eq $capture_gate} {
    return "scan link, leaves of one gate"
  }
  return "scan link, across gates"
}

# Clock arrival at a pin at the fast corner, in ps
proc fast_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  set head "r "
  foreach line [split $text "\n"] {
    if {[regexp {\((core_clk|cfg_clk) \^\) r\s+([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return $late
    }
  }
  fail "no clock arrival at $pin"
}

# Class every scan link and measure its skew
set links {}
dict for {inst info} $flops {
  set source [scan_source [$inst findITerm SI]]
  if {$source eq ""} {
    fail "scan input of [$inst getName] traces to nothing"
  }
  lassign $source kind from
  if {$kind eq "flop"} {
    set skew [expr {[fast_arrival "[$inst getName]/CLK"] - [fast_arrival "[$from getName]/CLK"]}]
    dict set links $inst [list [link_class $from $inst] $skew]
  } elseif {$kind eq "port"} {
    dict set links $inst [list "scan-in port" {}]
  } else {
    fail "scan input of [$inst getName] is driven by [master_of $from] [$from getName]"
  }
}

# Endpoint and class of the worst hold path through a hold buffer
proc path_class {buffer} {
  global links
  set paths [find_timing_paths -path_delay min -through [get_pins [$buffer getName]/Y] -group_path_count 1]
  if {![llength $paths]} {
    fail "no hold path through [$buffer getName]"
  }
  set path [lindex $paths 0]
  set end_pin [get_full_name [get_property $path endpoint]]
  set start_pin [get_full_name [get_property $path startpoint]]
  if {[string first / $end_pin] < 0} {
    return [list "output ports" $end_pin]
  }
  set slash [string last / $end_pin]
  set inst [[ord::get_db_block] findInst [string range $end_pin 0 [expr {$slash - 1}]]]
  set pin [string range $end_pin [expr {$slash + 1}] end]
  if {$inst eq "NULL"} {
    fail "no instance for endpoint $end_pin"
  }
  if {[[$inst getMaster] isBlock]} {
    return [list "macro pins" $end_pin]
  }
  if {[string match SDFH* [master_of $inst]] && $pin eq "SI"} {
    return [list [lindex [dict get $links $inst] 0] $end_pin]
  }
  if {[string match SDFH* [master_of $inst]] && $pin eq "D"} {
    if {[string first / $start_pin] < 0} {
      return [list "D pins from ports" $end_pin]
    }
    return [list "D pins between registers" $end_pin]
  }
  if {[string match ICG* [master_of $inst]]} {
    return [list "clock gate enables" $end_pin]
  }
  fail "hold path through [$buffer getName] ends on [master_of $inst] $end_pin, which has no class"
}

set classes {
  "scan link, one leaf" "scan link, leaves of one gate" "scan link, across gates" "scan-in port"
  "D pins from ports" "D pins between registers" "macro pins" "clock gate enables" "output ports"
}
set buffers {}
set buffered_endpoints {}
set hold_count 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] || ![is_buffer $inst]} {
    continue
  }
  incr hold_count
  lassign [path_class $inst] kind end_pin
  dict incr buffers $kind
  dict set buffered_endpoints $end_pin $kind
}

# Count links, buffered links and skew by class
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}
set link_count {}
set skews {}
dict for {inst info} $links {
  lassign $info kind skew
  dict incr link_count $kind
  if {$skew ne ""} {
    dict lappend skews $kind $skew
  }
}
set endpoint_count {}
dict for {pin kind} $buffered_endpoints {
  dict incr endpoint_count $kind
}

puts [format "hold_classes: %-30s %7s %9s %8s   %s" class buffers endpoints links "FF skew min / median / 95% / max, ps"]
set total 0
foreach kind $classes {
  set count [expr {[dict exists $buffers $kind] ? [dict get $buffers $kind] : 0}]
  set served [expr {[dict exists $endpoint_count $kind] ? [dict get $endpoint_count $kind] : 0}]
  set all [expr {[dict exists $link_count $kind] ? [dict get $link_count $kind] : "-"}]
  set spread ""
  if {[dict exists $skews $kind]} {
    set values [dict get $skews $kind]
    set spread [format "%6.1f / %6.1f / %6.1f / %6.1f" [tcl::mathfunc::min {*}$values] \
      [percentile $values 0.5] [percentile $values 0.95] [tcl::mathfunc::max {*}$values]]
  }
  puts [format "hold_classes: %-30s %7d %9d %8s   %s" $kind $count $served $all $spread]
  incr total $count
}
if {$total != $hold_count} {
  fail "$hold_count hold buffers but $total classed"
}
puts "hold_classes: $hold_count hold buffers in $stage"

# Count the logic cells and their area, and the hold buffers' share
set dbu [$block getDefUnits]
set cells 0
set cell_area 0.0
set hold_area 0.0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] && [is_buffer $inst]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[is_spare $inst]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "hold_classes: %d cells without taps, fill and decap, %.1f um2, of which hold buffers %.1f um2" \
  $cells $cell_area $hold_area]
puts [format "hold_classes: %d spare cells, %.1f um2 (%.2f%% of the cells, %.2f%% of the area)" \
  $spares $spare_area [expr {100.0 * $spares / $cells}] [expr {100.0 * $spare_area / $cell_area}]]
