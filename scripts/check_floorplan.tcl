# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow spares_common.tcl]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/3_place.odb"}]
set slice_list [expr {[info exists ::env(CHECK_SLICES)] ? $::env(CHECK_SLICES) : "$build_dir/slices.txt"}]
set chain_list [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build_dir/3_place_chains.txt"}]
set spare_list [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : "$build_dir/spares.txt"}]
set inputs [list $database $slice_list $chain_list $spare_list]

# Hold the spares to a fix's used list when one is named
set used_mode [info exists ::env(CHECK_SPARES_USED)]
if {$used_mode} {
  set used_list $::env(CHECK_SPARES_USED)
  lappend inputs $used_list
}
foreach file $inputs {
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

# Take the aspect ratio of the die, as the outline goals do
set die_width [um [[$block getDieArea] dx]]
set die_height [um [[$block getDieArea] dy]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
lassign $utilization_range low high
set text [format "utilization %.1f%% of a %.2f x %.2f um core, die %.2f x %.2f um (aspect %.3f)" [expr {100 * $utilization}] \
  $core_width $core_height $die_width $die_height $aspect]
if {$utilization < $low || $utilization > $high || $aspect > $aspect_limit} {
  fail $text
} else {
  pass $text
}

# Macro count, orientation, pin side and grid
# Expect each bank's orientation and pin side by the arrangement of the level
set before $failures
set bank_rules {}
switch $macro_arrangement {
  column {
    for {set index 0} {$index < 6} {incr index} {
      dict set bank_rules u_lb_ram$index {MY east}
    }
    dict set bank_rules u_cand_ram0 {MY east}
    dict set bank_rules u_cand_ram1 {MY east}
    set west_column {u_lb_ram0 u_lb_ram1 u_lb_ram2 u_lb_ram3 u_lb_ram4 u_lb_ram5}
    set candidate_edges {u_cand_ram0 {east u_bin_ram0} u_cand_ram1 {east u_bin_ram0}}
  }
  ring {
    for {set index 0} {$index < 3} {incr index} {
      dict set bank_rules u_lb_ram$index {MY east}
      dict set bank_rules u_lb_ram[expr {$index + 3}] {MX west}
    }
    dict set bank_rules u_cand_ram0 {MY east}
    dict set bank_rules u_cand_ram1 {R0 west}
    set west_column {u_lb_ram0 u_lb_ram1 u_lb_ram2}
    set candidate_edges {u_cand_ram0 {east u_bin_ram0} u_cand_ram1 {west u_bin_ram1}}
  }
  default {
    fail "no macro rules for the arrangement $macro_arrangement"
    set west_column {}
    set candidate_edges {}
  }
}
dict set bank_rules u_bin_ram0 {MY east}
dict set bank_rules u_bin_ram1 {R0 west}

set counts {}
set banks {}
set core_left [$core xMin]
set site_dbu [expr {round($site_width * $dbu)}]
foreach inst $macros {
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  dict incr counts $master
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set bank [regsub {[./]u_macro$} $name {}]
  dict set banks $bank $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[dict exists $bank_rules $bank]} {
    lassign [dict get $bank_rules $bank] wanted_orient side
    if {$orient ne $wanted_orient} {
      fail "$name orientation $orient, not $wanted_orient"
    }
  } else {
    set side unknown
    fail "$name is not a known bank"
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
  if {$bank in $west_column && [$box xMin] != $core_left} {
    fail "$name is not flush with the west core edge"
  }
}
foreach {master count} {fakeregfile_64x64 6 fakeram_256x64 2 fakeram7_256x256 2} {
  if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
    fail "expected $count of $master"
  }
}

# Hold EB1 to the east core edge and each candidate bank under its edge bank
# The macros are placed on the site grid, so an edge that is not a whole
# number of sites from the core edge stands up to one site inside it.
if {[dict exists $banks u_bin_ram1]} {
  set box [[dict get $banks u_bin_ram1] getBBox]
  set gap [expr {[$core xMax] - [$box xMax]}]
  if {$gap < 0 || $gap >= $site_dbu} {
    fail "[plain [[dict get $banks u_bin_ram1] getName]] is not flush with the east core edge ([format %.3f [um $gap]] um inside)"
  }
}
foreach {bank edge} $candidate_edges {
  lassign $edge side above
  if {![dict exists $banks $bank] || ![dict exists $banks $above]} {
    continue
  }
  set box [[dict get $banks $bank] getBBox]
  set above_box [[dict get $banks $above] getBBox]
  set gap [expr {$side eq "east" ? [$above_box xMax] - [$box xMax] : [$box xMin] - [$above_box xMin]}]
  if {$gap < 0 || $gap >= $site_dbu || [$box yMax] > [$above_box yMin]} {
    fail "[plain [[dict get $banks $bank] getName]] does not stand under [plain [[dict get $banks $above] getName]] with its $side edge on it"
  }
}
if {$failures == $before} {
  pass "[llength $macros] macros of the $macro_arrangement arrangement checked for orientation, pin side, tracks and edges"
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
set bank_steps {}
set direction_problems {}
set stream [open $slice_list]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 8} {
    fail "unparsed slice line: $line"
    continue
  }
  lassign $line register bit name site_x site_y fill listed_step banks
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

  # Take the direction of the bits from the banks in the layout
  set steps {}
  foreach bank [split $banks ,] {
    if {![dict exists $bank_steps $bank]} {
      set macro [$block findInst $bank]
      if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} {
        fail "$register bit $bit: no bank $bank in the layout"
        dict set bank_steps $bank 0
      } else {
        switch [$macro getOrient] {
          R0 - MY { dict set bank_steps $bank 1 }
          MX - R180 { dict set bank_steps $bank -1 }
          default { dict set bank_steps $bank 0 }
        }
      }
    }
    lappend steps [dict get $bank_steps $bank]
  }
  set steps [lsort -unique $steps]
  set step [expr {[llength $steps] == 1 ? [lindex $steps 0] : 0}]
  if {$step == 0 && ![dict exists $direction_problems $register]} {
    dict set direction_problems $register 1
    fail "$register bit $bit: its banks $banks give no single direction for the bits"
  } elseif {$step != $listed_step && ![dict exists $direction_problems $register]} {
    dict set direction_problems $register 1
    fail "$register bit $bit: listed with bit direction $listed_step, its banks $banks give $step"
  }
  dict lappend slices $register [list $bit $x $y $fill $step $banks]
}
close $stream
set families [concat {lb_rdata_q lb_wdata_q bin_word_q bin_wdata_q cand_rdata_q cand_wdata_q} $output_side_registers]
set registers 0
foreach register $families {
  if {[llength [dict keys $slices *$register]] == 0} {
    fail "no $register slice"
  }
}

# Hold each bit after the one below it in the direction of its bank's bits,
# and in the fill direction within a row
set northward 0
set southward 0
dict for {family entries} $slices {
  set previous {}
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry bit x y fill step
    incr registers
    if {$step > 0} { incr northward }
    if {$step < 0} { incr southward }
    if {$previous ne ""} {
      lassign $previous last_bit last_x last_y last_step
      if {$step != $last_step} {
        fail "$family bit $bit faces a bank whose bits run the other way from bit $last_bit"
      } elseif {$step != 0 && (($y - $last_y) * $step < 0 || ($y == $last_y && ($x - $last_x) * $fill <= 0))} {
        fail "$family bit $bit out of order after bit $last_bit, bits running [expr {$step > 0 ? "northward" : "southward"}]"
      }
    }
    set previous [list $bit $x $y $step]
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
  pass "$registers slice registers within one row of their sites, in bit order along their pins ($northward northward, $southward southward)"
}

# Lanes in order along each line-buffer column
# Lane j reads and writes bits 48j to 48j+47 of the line-buffer word, so the
# lanes must follow each other in the direction of the bits, and a lane that
# spans two banks must be in one piece at each.
set before $failures
set layouts {}
foreach register {lb_rdata_q lb_wdata_q} {
  set columns {}
  set lane_columns {}
  dict for {family entries} $slices {
    if {![regexp "g_lane\\\[(\[0-9\]+)\\\]\[./\]u_lane\[./\]${register}\$" $family -> lane]} {
      continue
    }
    foreach entry $entries {
      lassign $entry bit x y fill step banks
      if {[llength [split $banks ,]] != 1} {
        fail "$register lane $lane bit $bit faces [llength [split $banks ,]] line buffers"
        continue
      }
      set macro [$block findInst $banks]
      if {$macro eq "NULL"} {
        continue
      }
      set column [[$macro getBBox] xMin]
      dict lappend columns $column [list [expr {$y * $step}] [expr {$x * $fill}] $lane $banks $x $y $step]
      dict set lane_columns $lane $column 1
    }
  }

  # Find every lane from 0 up, each facing one column
  set lanes [lsort -integer [dict keys $lane_columns]]
  if {[llength $lanes] == 0} {
    fail "$register: no lane slices in the list"
    continue
  }
  for {set lane 0} {$lane <= [lindex $lanes end]} {incr lane} {
    if {![dict exists $lane_columns $lane]} {
      fail "$register has no slice of lane $lane"
    } elseif {[dict size [dict get $lane_columns $lane]] > 1} {
      fail "$register lane $lane faces [dict size [dict get $lane_columns $lane]] line-buffer columns"
    }
  }

  foreach column [lsort -integer [dict keys $columns]] {
    set members [dict get $columns $column]
    set steps [lsort -unique [lmap member $members {lindex $member 6}]]
    if {[llength $steps] != 1 || $steps == 0} {
      fail [format "%s bits run both ways along the line-buffer column at x %.3f um" $register [um $column]]
      continue
    }
    set way [expr {$steps > 0 ? "northward" : "southward"}]

    # Sort the column in the direction of its bits, then outward from the pins
    set members [lsort -real -index 0 [lsort -real -index 1 $members]]

    # Check that each lane follows a lower one
    set previous {}
    set order {}
    foreach member $members {
      lassign $member - - lane bank x y
      if {$previous ne "" && $lane < $previous} {
        fail [format "%s lane %d follows lane %d %s along the line-buffer column at x %.3f um, at (%.3f, %.3f)" \
          $register $lane $previous $way [um $column] [um $x] [um $y]]
      }
      if {$lane != $previous} {
        lappend order $lane
      }
      set previous $lane
    }

    # Check that no other lane lies between two registers of a lane at one bank
    set spans {}
    set index 0
    foreach member $members {
      lassign $member - - lane bank
      if {[dict exists $spans "$lane $bank"]} {
        dict set spans "$lane $bank" [list [lindex [dict get $spans "$lane $bank"] 0] $index]
      } else {
        dict set spans "$lane $bank" [list $index $index]
      }
      incr index
    }
    dict for {key span} $spans {
      lassign $key lane bank
      lassign $span first last
      foreach member [lrange $members $first $last] {
        lassign $member - - other - x y
        if {$other != $lane} {
          fail [format "%s lane %d at %s is split by lane %d at (%.3f, %.3f)" $register $lane $bank $other [um $x] [um $y]]
          break
        }
      }
    }
    if {$register eq "lb_rdata_q"} {
      lappend layouts [format "%s %s at x %.3f um" [join $order ,] $way [um $column]]
    }
  }
}
if {$failures == $before} {
  pass "lb_rdata_q and lb_wdata_q lanes in order, each in one piece at each bank: [join $layouts {; }]"
}

# Report a spare rule's problems, the first ten in full
proc rule_result {problems text} {
  if {[llength $problems] == 0} {
    pass $text
    return
  }
  foreach problem [lrange $problems 0 9] {
    fail $problem
  }
  if {[llength $problems] > 10} {
    fail "[expr {[llength $problems] - 10}] more spare problems of this kind"
  }
}

# Note the problem and take its group out of the complete ones
proc spare_problem {group message} {
  global problems broken_groups
  lappend problems $message
  if {$group ne ""} {
    dict set broken_groups $group 1
  }
}

proc group_label {group} {
  return [format "spare group %02d" $group]
}

# Read the spare list
set problems {}
set broken_groups {}
set spare_entries {}
set spare_groups {}
set orientations {R0 R90 R180 R270 MY MX MXR90 MYR90}
set stream [open $spare_list]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[catch {llength $line} fields] || $fields != 7} {
    spare_problem "" "unparsed spare line: $line"
    continue
  }
  lassign $line name master group kind x y orient
  set parts [spare_parts $name]
  if {![regexp {^[0-9]+$} $group] || ![string is double -strict $x] || ![string is double -strict $y] ||
      $orient ni $orientations || $kind ni {grid control reach} || [lindex $parts 0] ne [scan $group %d]} {
    spare_problem "" "unparsed spare line: $line"
    continue
  }
  set group [scan $group %d]
  if {[dict exists $spare_entries $name]} {
    spare_problem $group "[group_label $group]: $name listed twice"
    continue
  }
  dict set spare_entries $name [list $master $group [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
  dict lappend spare_groups $group $name
}
close $stream
if {[dict size $spare_groups] == 0} {
  spare_problem "" "the spare list $spare_list names no group"
}

# Check each listed group for its cells, sites, orientation and status
set spare_count 0
foreach group [lsort -integer [dict keys $spare_groups]] {
  set expected [spare_group_cells $group]
  set names [dict get $spare_groups $group]
  if {[lsort $names] ne [lsort [dict keys $expected]]} {
    spare_problem $group "[group_label $group]: the list names [llength $names] cells, not the [expr {[llength $expected] / 2}] of a group"
  }
  set absent {}
  foreach {name master} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend absent $name
      continue
    }
    incr spare_count
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
      spare_problem $group "[group_label $group]: $name is $actual, not $master"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      spare_problem $group "[group_label $group]: $name is [$inst getPlacementStatus], not FIRM"
    }
    if {![dict exists $spare_entries $name]} {
      continue
    }
    lassign [dict get $spare_entries $name] listed_master - listed_x listed_y listed_orient
    lassign [$inst getLocation] x y
    if {$listed_master ne $master} {
      spare_problem $group "[group_label $group]: $name listed as $listed_master, not $master"
    }
    if {$x != $listed_x || $y != $listed_y || [$inst getOrient] ne $listed_orient} {
      spare_problem $group [format "%s: %s at (%.3f, %.3f) %s, listed at (%.3f, %.3f) %s" [group_label $group] $name \
        [um $x] [um $y] [$inst getOrient] [um $listed_x] [um $listed_y] $listed_orient]
    }
  }
  if {[llength $absent] == [llength $expected] / 2} {
    spare_problem $group "[group_label $group] is missing (all [llength $absent] cells)"
  } else {
    foreach name $absent {
      spare_problem $group "[group_label $group]: $name is missing"
    }
  }
}

# Find spare instances that the list does not name
set found_spares [spare_insts]
foreach inst $found_spares {
  set name [$inst getName]
  if {![dict exists $spare_entries $name]} {
    spare_problem [lindex [spare_parts $name] 0] "[group_label [lindex [spare_parts $name] 0]]: $name is not in the spare list"
  }
}
rule_result $problems "[dict size $spare_groups] listed spare groups with exactly their cells, $spare_count cells at their listed sites and orientations, FIRM"

# Read the used list: instance, block, and the pins that the fix joins
set used {}
set used_groups {}
if {$used_mode} {
  set problems {}
  set stream [open $used_list]
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[catch {llength $line} fields] || $fields < 3} {
      spare_problem "" "used list: unparsed line: $line"
      continue
    }
    set name [lindex $line 0]
    set pins [lrange $line 2 end]
    if {[dict exists $used $name]} {
      spare_problem "" "used list: $name listed twice"
      continue
    }
    if {![dict exists $spare_entries $name]} {
      spare_problem "" "used list: $name is not a cell of the spare list"
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      spare_problem "" "used list: $name is not in the layout"
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        spare_problem "" "used list: $name has no signal pin $pin"
      }
    }
    dict set used $name [list [lindex $line 1] $pins]
    dict set used_groups [lindex [spare_parts $name] 0] 1
  }
  close $stream
  if {[dict size $used] == 0} {
    spare_problem "" "used list: $used_list names no usable spare cell"
  }
  rule_result $problems "used list: [dict size $used] spare cells of [dict size $used_groups] groups, each in the spare list and the layout, with the pins named"
}

# Pins of a spare that the fix joins
proc joined_pins {name} {
  global used
  if {[dict exists $used $name]} {
    return [lindex [dict get $used $name] 1]
  }
  return {}
}

# Every spare input on its own group's TIELO
set problems {}
set inputs 0
set joined_inputs 0
set tie_nets {}
foreach inst $found_spares {
  set name [$inst getName]
  set group [lindex [spare_parts $name] 0]
  set tie_low [format "%s%02d_tielo" $spare_prefix $group]
  set joined [joined_pins $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr inputs
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]

    # Check that a joined input has left the tie
    if {[[$iterm getMTerm] getName] in $joined} {
      incr joined_inputs
      if {$net eq "NULL"} {
        spare_problem $group "used spare input $pin is on no net"
      } elseif {[$net getName] eq [spare_tie_net $group] || [driver_of $net] ne "NULL" && [[[driver_of $net] getInst] getName] eq $tie_low} {
        spare_problem $group "used spare input $pin is still on its group's tie net [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      spare_problem $group "spare input $pin is on no net"
      continue
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [[$other getInst] getName]
      }
    }
    if {$drivers ne [list $tie_low] || [llength [$net getBTerms]] > 0} {
      spare_problem $group "spare input $pin on [$net getName], not driven by $tie_low alone"
    }
    dict set tie_nets [$net getName] [list $net $group]
  }
}

# Stop on a functional pin on a spare tie net
dict for {net_name entry} $tie_nets {
  lassign $entry net group
  foreach other [$net getITerms] {
    set parts [spare_parts [[$other getInst] getName]]
    if {[$other isInputSignal] && ([llength $parts] == 0 || [lindex $parts 0] != $group)} {
      spare_problem $group "[plain [[$other getInst] getName]]/[[$other getMTerm] getName] is on the spare tie net $net_name"
    }
  }
}
if {$used_mode} {
  rule_result $problems "$inputs spare inputs: $joined_inputs joined by the fix and off their tie, the rest on their own group's TIELO"
} else {
  rule_result $problems "$inputs spare inputs on their own group's TIELO"
}

# Every spare output open, the TIELO outputs aside
set problems {}
set outputs 0
set joined_outputs 0
foreach inst $found_spares {
  set name [$inst getName]
  lassign [spare_parts $name] group role
  if {$role eq "tielo"} {
    continue
  }
  set joined [joined_pins $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]

    # Check that a joined output drives a load, a TIEHI only in its own group
    if {[[$iterm getMTerm] getName] in $joined} {
      incr joined_outputs
      set pin "$name/[[$iterm getMTerm] getName]"
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        spare_problem $group "used spare output $pin has no load"
        continue
      }
      if {$role ne "tiehi"} {
        continue
      }
      foreach other [$net getITerms] {
        set parts [spare_parts [[$other getInst] getName]]
        if {[llength $parts] == 0 || [lindex $parts 0] != $group} {
          spare_problem $group "used TIEHI output $pin reaches [plain [[$other getInst] getName]]/[[$other getMTerm] getName], outside [group_label $group]"
        }
      }
      foreach bterm [$net getBTerms] {
        spare_problem $group "used TIEHI output $pin reaches the port [$bterm getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads > 0} {
      spare_problem $group [format "spare output %s/%s has %d load%s on %s" $name [[$iterm getMTerm] getName] \
        $loads [expr {$loads == 1 ? "" : "s"}] [$net getName]]
    }
  }
}
if {$used_mode} {
  rule_result $problems "$outputs spare outputs: $joined_outputs joined by the fix and loaded, the rest open, the TIELO outputs aside"
} else {
  rule_result $problems "$outputs spare outputs open, the TIELO outputs aside"
}

# Clock of every used spare flop
# A used flop must take core_clk through buffers and inverters alone. A leaf
# behind a clock gate stops while its gate is off, and an event register on
# it misses exactly the cycles in which its event is present.
proc ungated_clock {iterm} {
  set leaf [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "is on no net"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} {
        return ""
      }
      return "comes from the port [$bterm getName], not core_clk"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "is on [$leaf getName], traced to [$net getName], which has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return "is on [$leaf getName], behind the clock gate [plain [$inst getName]]"
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return "is on [$leaf getName], traced to [plain [$inst getName]] ($master)"
    }
    set iterm [$inst findITerm A]
  }
  return "reaches no port within 64 stages"
}

if {$used_mode} {
  set problems {}
  set used_flops 0
  dict for {name entry} $used {
    set inst [$block findInst $name]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    incr used_flops
    set trouble [ungated_clock [$inst findITerm CLK]]
    if {$trouble ne ""} {
      spare_problem [lindex [spare_parts $name] 0] "used spare flop $name: CLK $trouble"
    }
  }
  rule_result $problems "$used_flops used spare flops on ungated core_clk leaves, no clock gate on the way to the port"
}

# Reach from every standard-cell site to a complete group
# The distance from a site to a group is the largest Manhattan distance from
# the site centre to the centre of any of the group's cells, so a group counts
# only when all of its cells are within reach. Within one row each cell adds a
# fixed vertical term, so the distance to a group is max(x - low, high - x),
# with low and high taken from the cells once a row.
set levels {}
dict for {group names} $spare_groups {
  if {[dict exists $broken_groups $group] || [dict exists $used_groups $group]} {
    continue
  }
  set rows_of_group {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[dict exists $rows_of_group $y]} {
      lassign [dict get $rows_of_group $y] low high
      dict set rows_of_group $y [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    } else {
      dict set rows_of_group $y [list $x $x]
    }
  }
  dict set levels $group $rows_of_group
}
set limit [expr {$spare_reach_limit * $dbu}]
set sample_step 1.0
set worst -1
set worst_site {}
set beyond 0
set samples 0
set row_count 0
foreach row [$block getRows] {
  incr row_count
  set box [$row getBBox]
  set site_y [expr {([$box yMin] + [$box yMax]) / 2.0}]

  # Sort the groups by the least distance that this row allows
  set bounds {}
  dict for {group rows_of_group} $levels {
    set low 1e18
    set high -1e18
    dict for {y span} $rows_of_group {
      set dy [expr {abs($site_y - $y)}]
      set low [expr {min($low, [lindex $span 0] - $dy)}]
      set high [expr {max($high, [lindex $span 1] + $dy)}]
    }
    lappend bounds [list [expr {($high - $low) / 2.0}] $low $high]
  }
  set bounds [lsort -real -index 0 $bounds]

  # Sample the site centres along the row, the last site included
  set spacing [$row getSpacing]
  set count [$row getSiteCount]
  set first_x [expr {[$box xMin] + [[$row getSite] getWidth] / 2.0}]
  set stride [expr {max(1, int($sample_step * $dbu / $spacing))}]
  set sites {}
  for {set index 0} {$index < $count} {incr index $stride} {
    lappend sites $index
  }
  if {[lindex $sites end] != $count - 1} {
    lappend sites [expr {$count - 1}]
  }
  foreach index $sites {
    set x [expr {$first_x + $index * $spacing}]
    set best 1e18
    foreach bound $bounds {
      lassign $bound least low high
      if {$least >= $best} {
        break
      }
      set best [expr {min($best, max($x - $low, $high - $x))}]
    }
    incr samples
    if {$best > $limit} {
      incr beyond
    }
    if {$best > $worst} {
      set worst $best
      set worst_site [list $x $site_y]
    }
  }
}
set step_um [expr {$stride * $spacing / double($dbu)}]
set unused_text [expr {$used_mode ? " left wholly unused" : ""}]
if {[dict size $levels] == 0 || $samples == 0} {
  fail "spare reach: [dict size $levels] complete spare groups$unused_text and $samples sites to measure"
} else {
  lassign $worst_site x y
  set where [format "worst %.2f um at (%.2f, %.2f)" [um $worst] [um $x] [um $y]]
  if {$beyond > 0 && $used_mode} {
    # Report the reach after a fix without holding it: the fix takes the
    # groups nearest its logic, and the 30 um reach is the placement's rule
    puts [format "check: note spare reach after the fix: %d of %d sampled sites farther than %.1f um from a complete group%s, %s" \
      $beyond $samples $spare_reach_limit $unused_text $where]
  } elseif {$beyond > 0} {
    fail [format "spare reach: %d of %d sampled sites farther than %.1f um from a complete group%s, %s" \
      $beyond $samples $spare_reach_limit $unused_text $where]
  } else {
    pass [format "every site within %.1f um of one of %d complete spare groups%s, %s (%d rows, sites sampled every %.2f um)" \
      $spare_reach_limit [dict size $levels] $unused_text $where $row_count $step_um]
  }
}

# Count the spares left, by cell
if {$used_mode} {
  set left {}
  foreach inst $found_spares {
    if {![dict exists $used [$inst getName]]} {
      dict incr left [[$inst getMaster] getName]
    }
  }
  set counts {}
  set total 0
  foreach master [lsort [dict keys $left]] {
    lappend counts "[dict get $left $master] $master"
    incr total [dict get $left $master]
  }
  pass "spares left: $total of [llength $found_spares] cells unused ([join $counts {, }])"
}

# Spare count and share of the placed cells
set placed 0
set placed_area 0.0
set spares 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  incr placed
  set placed_area [expr {$placed_area + $area}]
  if {[is_spare $inst]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
  }
}
lassign $spare_share_range low high
set share [expr {$placed ? $spares / double($placed) : 0.0}]
set text [format "%d spare cells, %.2f%% of %d placed cells (range %.1f%% to %.1f%%), %.2f um2, %.2f%% of their area" \
  $spares [expr {100 * $share}] $placed [expr {100 * $low}] [expr {100 * $high}] $spare_area \
  [expr {$placed_area > 0 ? 100 * $spare_area / $placed_area : 0.0}]]
if {$share < $low || $share > $high} {
  fail "spare share: $text"
} else {
  pass $text
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all passed"
