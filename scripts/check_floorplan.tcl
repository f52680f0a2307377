# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow spares_common.tcl]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set slice_list [expr {[info exists ::env(CHECK_SLICES)] ? $::env(CHECK_SLICES) : "$build_dir/slices.txt"}]
set chain_list [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build_dir/3_place_chains.txt"}]
foreach file [list $database $slice_list $chain_list] {
  if {![file exists $file]} {
    puts "check: FAIL missing $file"
    exit 1
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check: ok   $message"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Outline and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {$cell_area / ($core_width * $core_height)}]
set aspect [expr {max($core_width, $core_height) / min($core_width, $core_height)}]
lassign $utilization_range low high
set text [format "utilization %.1f%% of a %.2f x %.2f um core (aspect %.2f)" [expr {100 * $utilization}] $core_width $core_height $aspect]
if {$utilization < $low || $utilization > $high || $aspect > $aspect_limit} {
  fail $text
} else {
  pass $text
}

# Macro count, orientation, pin side and grid
set before $failures
set expected {fakeregfile_64x64 {6 MY east} fakeram_256x64 {2 MY east}}
set counts {}
set core_left [$core xMin]
foreach inst $macros {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  dict incr counts $master
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MY}} {
    fail "$name orientation $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  switch -glob $name {
    u_lb_ram* - u_cand_ram* - u_bin_ram0* { set side east }
    u_bin_ram1* { set side west }
    default { set side unknown; fail "$name is not a known bank" }
  }
  set pin_x 0
  set pins 0
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {$pin_x + [$pin xMin] + [$pin xMax]}]
    incr pins
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - round(0.012 * $dbu)) % round($track_pitch_m4 * $dbu) != 0} {
      incr off_track
    }
  }
  set facing [expr {$pin_x / 2.0 / $pins > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
  if {$facing ne $side} {
    fail "$name pins face $facing, not $side"
  }
  if {$off_track > 0} {
    fail "$name has $off_track pins off the M4 tracks"
  }
  if {[string match u_lb_ram* $name] && [$box xMin] != $core_left} {
    fail "$name is not flush with the west core edge"
  }
}
foreach {master count} {fakeregfile_64x64 6 fakeram_256x64 2 fakeram7_256x256 2} {
  if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
    fail "expected $count of $master"
  }
}
if {$failures == $before} {
  pass "[llength $macros] macros checked for orientation, pin side, tracks and core edge"
}

# Keep-outs around the macros
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        fail "[plain [$inst getName]] lies in the keep-out of [plain [$macro getName]]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $macro_halo um of a macro"
}

# Pin sides and layers
set die [$block getDieArea]
set pin_rules {
  w_pix_* left  n_edge_* top  e_res_* right  s_cfg_* bottom  scan_* bottom
  core_clk bottom  cfg_clk bottom  core_rst_n bottom  cfg_rst_n bottom
}
set signal_top [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $supply_pin_layer} {
      fail "$name pin on $layer, not $supply_pin_layer"
    }
    continue
  }
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    fail "$name pin on $layer, above $signal_top"
  }
  set side ""
  if {[$box xMin] == [$die xMin]} { set side left }
  if {[$box xMax] == [$die xMax]} { set side right }
  if {[$box yMin] == [$die yMin]} { set side bottom }
  if {[$box yMax] == [$die yMax]} { set side top }
  set wanted ""
  foreach {pattern edge} $pin_rules {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$side ne $wanted} {
    incr misplaced
    fail "$name on the $side edge, not $wanted"
  }
}
set clock_pin [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {abs($clock_x - $centre) > 0.05 * [$die dx]} {
  fail "core_clk at [um $clock_x] um, away from the south centre [um $centre] um"
}
if {$misplaced == 0} {
  pass "[llength [$block getBTerms]] pins on their interface edges, signals up to $signal_top"
}

# Routing layers of the flow
if {$signal_layers ni {M1-M7 M2-M7} || $supply_layers ne {M8 M9} || $supply_pin_layer ne "M9"} {
  fail "settings route signals on $signal_layers and supplies on $supply_layers"
} else {
  pass "signals on $signal_layers, supplies on $supply_layers, supply pins on $supply_pin_layer"
}
set high_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        incr high_supply
      }
    }
  }
}
if {$high_supply == 0} {
  fail "no supply strap on M9"
}

# Supply pins of every instance
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  fail "$floating supply pins on no net"
} else {
  pass "every supply pin on VDD or VSS, straps up to M9"
}

# Scan chains against the netlist
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
# Step back over buffers and inverter pairs that repair put into the chain
proc through_buffers {net} {
  set inversions 0
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName] -> kind]} {
      break
    }
    if {[string match *INV $kind]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inversions % 2} {
    return NULL
  }
  return $net
}

# Synchroniser of a flop: aln_sync's first_q and second_q, or a u_sync instance
proc sync_group {name} {
  if {[regexp {^(.*)[./](first_q|second_q)(\[[0-9]+\])?(\$|$)} $name -> group]} {
    return $group
  }
  if {[regexp {^(.*u_sync[^./]*)[./]} $name -> group]} {
    return $group
  }
  return ""
}

set before $failures
set chains {}
set stream [open $chain_list]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4} {
    fail "unparsed chain line: $line"
    continue
  }
  lassign $line chain position clock name
  dict lappend chains $chain [list $position $clock $name]
}
close $stream
if {[dict size $chains] != $scan_chains} {
  fail "[dict size $chains] chains, not $scan_chains"
}
set listed {}
dict for {chain members} $chains {
  set expected_clock [expr {$chain < $scan_chains_core ? "core_clk" : "cfg_clk"}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set broken 0
  foreach member [lsort -integer -index 0 $members] {
    lassign $member position clock name
    set inst ""
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
      set found [$block findInst $candidate]
      if {$found ne "NULL"} { set inst $found; break }
    }
    if {$inst eq ""} {
      fail "chain $chain position $position: no instance $name"
      incr broken
      break
    }
    dict set listed $inst 1
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain ne $expected_clock || $clock ne $expected_clock} {
      fail "chain $chain: $name on $domain, in a $expected_clock chain"
      incr broken
    }
    if {[through_buffers [[$inst findITerm SI] getNet]] ne $previous} {
      fail "chain $chain position $position: SI of $name not driven by the previous stage"
      incr broken
      break
    }
    set previous [[$inst findITerm QN] getNet]
    set last $inst
  }
  if {$broken} {
    continue
  }
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {[through_buffers $out_net] ne $previous} {
    fail "chain $chain: last QN does not reach scan_out\[$chain\]"
  }
  set last_name [plain [$last getName]]
  set group [sync_group $last_name]
  if {$group ne ""} {
    set source [driver_of [[$last findITerm D] getNet]]
    while {$source ne "NULL" && [regexp {^(BUF|INV|HB|CKINV)} [[[$source getInst] getMaster] getName]]} {
      set source [driver_of [[[$source getInst] findITerm A] getNet]]
    }
    if {$source eq "NULL" || [sync_group [plain [[$source getInst] getName]]] ne $group} {
      fail "chain $chain ends on the synchroniser first stage $last_name"
    }
  }
}
set unchained 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $listed $inst]} {
    if {[is_spare $inst]} {
      incr spare_flops
    } else {
      incr unchained
    }
  }
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    fail "[plain [$inst getName]] was not swapped to a scan flop"
  }
}
set scan_enable_pins [llength [[$block findNet scan_en] getITerms]]
if {$scan_enable_pins > $scan_enable_fanout} {
  fail "scan_en drives $scan_enable_pins pins with no buffer tree"
}
if {$unchained > 0} {
  fail "$unchained scan flops on no chain"
}
if {$failures == $before} {
  pass "[dict size $chains] chains, [dict size $listed] flops, stitched in order ($spare_flops spare flops outside them)"
}

# Bit slices within one row of their sites and in bit order
set before $failures
set row_pitch [expr {round($row_height * $dbu)}]
set tolerance_x [expr {round($slice_tolerance_x * $dbu)}]
set slices {}
set stream [open $slice_list]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 6} {
    fail "unparsed slice line: $line"
    continue
  }
  lassign $line register bit name site_x site_y direction
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "slice register $name is missing"
    continue
  }
  lassign [$inst getLocation] x y
  set site_x [expr {round($site_x * $dbu)}]
  set site_y [expr {round($site_y * $dbu)}]
  if {abs($y - $site_y) > $row_pitch || abs($x - $site_x) > $tolerance_x} {
    fail [format "%s bit %d at (%.3f, %.3f), site (%.3f, %.3f)" $register $bit [um $x] [um $y] [um $site_x] [um $site_y]]
  }
  dict lappend slices $register [list $bit $x $y $direction]
}
close $stream
set families {lb_rdata_q lb_wdata_q bin_word_q bin_wdata_q cand_rdata_q cand_wdata_q}
set registers 0
foreach register $families {
  if {[llength [dict keys $slices *$register]] == 0} {
    fail "no $register slice"
  }
}
dict for {family entries} $slices {
  set previous {}
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry bit x y direction
    incr registers
    if {$previous ne ""} {
      lassign $previous last_bit last_x last_y
      if {$y < $last_y || ($y == $last_y && ($x - $last_x) * $direction <= 0)} {
        fail "$family bit $bit out of order after bit $last_bit"
      }
    }
    set previous [list $bit $x $y]
  }
}
set pattern_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach register $families {
    if {[regexp "(^|\[./\])${register}(_reg)?\\\[" [plain [$inst getName]]]} {
      incr pattern_count
    }
  }
}
if {$pattern_count != $registers} {
  fail "$pattern_count slice registers in the design, $registers in the slice list"
}
if {$failures == $before} {
  pass "$registers slice registers within one row of their sites, in bit order"
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all passed"
