# EVENTS on the spare cells: netlist edit

source [file join [file dirname [info script]] .. flow read_design.tcl]
source $flow_dir/scan_common.tcl
source $flow_dir/spares_common.tcl
source [file join [file dirname [info script]] settings.tcl]

proc fail {message} {
  puts "metal_fix: FAIL, $message"
  exit 1
}

file mkdir $eco_dir
read_db $base_dir/7_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "metal_fix: base $base_dir/7_eco.odb, [llength [$block getInsts]] instances"

# Locate pins and cells, in um
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre [$iterm getInst]]
  }
  list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Find a register by its RTL name
# Synthesis appends the flop kind after a dollar sign, and layout keeps it.
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {stem} {
  set found {}
  if {[dict exists $::registers $stem]} {
    set found [dict get $::registers $stem]
  }
  if {[llength $found] != 1} {
    fail "register $stem matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc register_output {stem} {
  set net [[[register $stem] findITerm QN] getNet]
  if {$net eq "NULL"} {
    fail "register $stem has no QN net"
  }
  return $net
}

# Find the highest routing layer of a net's wiring
proc top_level {net} {
  set wire [$net getWire]
  set top 0
  if {$wire eq "NULL"} {
    return 0
  }
  $::walker begin $wire
  while {[$::walker next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      set layer [expr {$via eq "NULL" ? [[$::shape getVia] getTopLayer] : [$via getTopLayer]}]
    } else {
      set layer [$::shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}
set walker [odb::dbWireShapeItr]
set shape [odb::dbShape]
set eco_top_level [[[$block getTech] findLayer $eco_top_layer] getRoutingLevel]

# Find the copy of a signal nearest to a point
# The copies are the nets reached through buffers and inverters; polarity 1
# is the signal itself and 0 its complement. A copy whose wiring stays on
# the fix's layers is preferred, because the router keeps a grown net's
# wiring only there.
proc nearest_copy {net polarity xy} {
  set todo [list [list $net 1]]
  set seen {}
  set best ""
  while {[llength $todo]} {
    lassign [lindex $todo 0] current sign
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    if {$sign == $polarity} {
      set penalty [expr {[top_level $current] > $::eco_top_level ? 1000.0 : 0.0}]
      foreach iterm [$current getITerms] {
        set reach [expr {[distance [pin_xy $iterm] $xy] + $penalty}]
        if {$best eq "" || $reach < $best_reach} {
          set best $current
          set best_reach $reach
        }
      }
    }
    foreach iterm [input_loads $current] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set next $sign
      } elseif {[regexp {^INV} $master]} {
        set next [expr {1 - $sign}]
      } else {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend todo [list [$output getNet] $next]
      }
    }
  }
  if {$best eq ""} {
    fail "no copy of [$net getName] with polarity $polarity"
  }
  return $best
}

# Find the existing nets
set reset_root [register_output {u_core_reset_sync.second_q}]
set ready_port [[$block findBTerm e_res_ready] getNet]
set ready_root [[[[lindex [input_loads $ready_port] 0] getInst] findITerm Y] getNet]
set existing [dict create \
  valid_n [register_output {u_result_out.valid_q}] \
  result_n [register_output {u_match_refit.res_valid_q}] \
  enable [[[$block findInst u_regs.u_clock_gate.u_icg] findITerm ENA] getNet] \
  write_n [register_output {u_regs.command_write_q}] \
  wdata0_n [register_output {u_regs.command_wdata_q\[0\]}] \
  wdata1_n [register_output {u_regs.command_wdata_q\[1\]}]]
for {set bit 0} {$bit < 8} {incr bit} {
  dict set existing addr${bit}_n [register_output "u_regs.command_addr_q\\\[$bit\\\]"]
}
foreach bit {0 1} {
  set flop [register "u_regs.rdata_q\\\[$bit\\\]"]
  dict set read_flop $bit $flop
  dict set existing rdata${bit}_old [[$flop findITerm D] getNet]
}

# The new logic, a block to a group
# The register file's clock enable (reset or perform) stands in for the
# pending flag, whose only net runs on M5: outside a reset it equals
# perform, and in a reset the EVENTS flops load 0 whatever it is.
# Each row: spare role, function, then pin and net pairs. A net written @name
# is an existing net, a net written !name is found as the nearest copy of a
# signal, and the rest are new nets. Pins left out stay on the group's tie.
# Every copy of e_res_ready itself runs on M6 or higher, so the sink block
# takes its complement and inverts it again.
set logic {
  decode {
    nand_0  "addr[7] | addr[6]"                {A @addr7_n B @addr6_n Y events_addr_76_any}
    nand_1  "addr[5] | addr[4]"                {A @addr5_n B @addr4_n Y events_addr_54_any}
    nor_0   "addr[7:4] == 0"                   {A events_addr_76_any B events_addr_54_any Y events_addr_high_zero}
    nor_1   "addr[3] & addr[2]"                {A @addr3_n B @addr2_n Y events_addr_32_set}
    inv_0   "addr[0]"                          {A @addr0_n Y events_addr_0}
    aoi21_0 "!(!addr[1] & addr[0]), B tied low" {A1 @addr1_n A2 events_addr_0 Y events_addr_10_miss}
    aoi22_0 "!(addr[7:4] == 0 & addr[3:2] == 3), B1 B2 tied low" {A1 events_addr_high_zero A2 events_addr_32_set Y events_addr_high_miss}
    oai22_0 "addr == 0x0D, B1 tied high, B2 tied low" {A1 events_addr_high_miss A2 events_addr_10_miss B1 events_tie_high Y events_select}
    tiehi   "constant 1"                       {H events_tie_high}
  }
  strobe {
    inv_1   "!(register clock enable)"         {A @enable Y events_enable_n}
    nor_0   "enable & write"                   {A events_enable_n B @write_n Y events_enable_write}
    nor_1   "perform = enable & !reset"        {A events_enable_n B !reset Y events_perform}
    nand_0  "!(write strobe of EVENTS)"        {A events_enable_write B events_select Y events_write_n}
    nand_1  "!(perform & !write)"              {A events_perform B @write_n Y events_perform_read_n}
    inv_0   "perform & !write"                 {A events_perform_read_n Y events_perform_read}
    aoi21_0 "!(read strobe of EVENTS), B tied low" {A1 events_perform_read A2 events_select Y events_read_n}
  }
  sink_wait {
    nor_0   "clear = write strobe & wdata[0]"  {A events_write_n B @wdata0_n Y events_sink_wait_clear}
    tiehi   "constant 1"                       {H events_sink_wait_tie_high}
    nand_0  "ready, from its complement, B tied high" {A !ready_n B events_sink_wait_tie_high Y events_ready}
    oai22_0 "(valid & !ready) | (SINK_WAIT & !clear)" {A1 @valid_n A2 events_ready B1 events_sink_wait_n B2 events_sink_wait_clear Y events_sink_wait_hold}
    inv_0   "complement"                       {A events_sink_wait_hold Y events_sink_wait_hold_n}
    nor_1   "next state, 0 in reset"           {A !reset B events_sink_wait_hold_n Y events_sink_wait_d}
    flop_0  "EVENTS[0] (QN is SINK_WAIT low)"   {D events_sink_wait_d QN events_sink_wait_n}
    inv_1   "old read data bit 0, complement"  {A @rdata0_old Y events_sink_wait_rdata_old_n}
    oai21_0 "read data bit 0 | (read strobe & SINK_WAIT)" {A1 events_read_n A2 events_sink_wait_n B events_sink_wait_rdata_old_n Y events_sink_wait_rdata}
  }
  backlog {
    nor_0   "clear = write strobe & wdata[1]"  {A events_write_n B @wdata1_n Y events_backlog_clear}
    oai22_0 "(result & valid) | (BACKLOG & !clear)" {A1 @result_n A2 @valid_n B1 events_backlog_n B2 events_backlog_clear Y events_backlog_hold}
    inv_0   "complement"                       {A events_backlog_hold Y events_backlog_hold_n}
    nor_1   "next state, 0 in reset"           {A !reset B events_backlog_hold_n Y events_backlog_d}
    flop_0  "EVENTS[1] (QN is BACKLOG low)"     {D events_backlog_d QN events_backlog_n}
    inv_1   "old read data bit 1, complement"  {A @rdata1_old Y events_backlog_rdata_old_n}
    oai21_0 "read data bit 1 | (read strobe & BACKLOG)" {A1 events_read_n A2 events_backlog_n B events_backlog_rdata_old_n Y events_backlog_rdata}
  }
}

# Registers around each block, for the choice of its group
set anchors [dict create \
  decode {u_regs.command_addr_q\\[0\\] u_regs.command_addr_q\\[1\\] u_regs.command_addr_q\\[2\\] u_regs.command_addr_q\\[3\\]
          u_regs.command_addr_q\\[4\\] u_regs.command_addr_q\\[5\\] u_regs.command_addr_q\\[6\\] u_regs.command_addr_q\\[7\\]} \
  strobe {u_regs.pending_q u_regs.command_write_q u_regs.rdata_q\\[0\\] u_regs.rdata_q\\[1\\]} \
  sink_wait {u_result_out.valid_q u_regs.command_wdata_q\\[0\\] u_regs.rdata_q\\[0\\]} \
  backlog {u_match_refit.res_valid_q u_result_out.valid_q u_regs.command_wdata_q\\[1\\] u_regs.rdata_q\\[1\\]}]

# Read the spare list of the base
set groups {}
set stream [open $base_dir/spares.txt]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] name cell group kind
  dict lappend groups $group $name
}
close $stream

proc group_centre {group} {
  set sum_x 0.0
  set sum_y 0.0
  set names [dict get $::groups $group]
  foreach name $names {
    lassign [centre [$::block findInst $name]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
}

# Check that a spare is still as the spare step left it
proc untouched {inst} {
  lassign [spare_parts [$inst getName]] group role
  set tie [spare_tie_net $group]
  foreach iterm [$inst getITerms] {
    if {$role eq "tielo"} {
      return [expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $tie}]
    }
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isInputSignal] ? ($net eq "NULL" || [$net getName] ne $tie) : $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Choose the nearest complete group for each block
set used_groups {}
foreach name $eco_blocks {
  set sum_x 0.0
  set sum_y 0.0
  foreach stem [dict get $anchors $name] {
    lassign [centre [register $stem]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set anchor [list [expr {$sum_x / [llength [dict get $anchors $name]]}] [expr {$sum_y / [llength [dict get $anchors $name]]}]]
  set best ""
  dict for {group names} $groups {
    if {$group in $used_groups} {
      continue
    }
    set complete 1
    foreach name_in_group $names {
      set inst [$block findInst $name_in_group]
      if {$inst eq "NULL" || ![untouched $inst]} {
        set complete 0
      }
    }
    if {!$complete} {
      continue
    }
    set reach [distance [group_centre $group] $anchor]
    if {$best eq "" || $reach < $best_reach} {
      set best $group
      set best_reach $reach
    }
  }
  if {$best eq ""} {
    fail "no complete spare group left for block $name"
  }
  lappend used_groups $best
  dict set block_group $name $best
  puts [format "metal_fix: block %-9s group %02d, %.1f um from its registers at (%.1f, %.1f)" $name $best $best_reach {*}$anchor]
}

# Lift dont_touch on everything that the edit changes
# The spare step left the spares and their tie nets dont_touch, and the
# database refuses to reconnect a dont_touch instance.
proc free {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
  }
}

set changed {}
set base_pins {}
set created {}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Keep the pins of a net as the base had them, before its first change
proc mark {net} {
  set name [$net getName]
  if {![dict exists $::changed $name] && ![dict exists $::created $name]} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [pin_name $iterm]
    }
    dict set ::base_pins $name $pins
  }
  dict set ::changed $name $net
}

proc connect {iterm net} {
  free [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    free $old
    mark $old
    $iterm disconnect
  }
  free $net
  mark $net
  $iterm connect $net
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    dict set ::created $name 1
  }
  return $net
}

# Make the connections of each block
set map_rows {}
set spare_used {}
set spare_pins {}
foreach name $eco_blocks {
  set group [dict get $block_group $name]
  set stem [format "%s%02d" $spare_prefix $group]
  foreach {role function pins} [dict get $logic $name] {
    set inst [$block findInst ${stem}_$role]
    if {$inst eq "NULL"} {
      fail "no spare ${stem}_$role"
    }
    set joined {}
    foreach {pin key} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
      }
      switch -glob -- $key {
        @* {
          set net [dict get $existing [string range $key 1 end]]
        }
        !reset {
          set net [nearest_copy $reset_root 1 [centre $inst]]
        }
        !ready_n {
          set net [nearest_copy $ready_root 0 [centre $inst]]
        }
        default {
          set net [new_net $key]
        }
      }
      connect $iterm $net
      lappend joined "$pin=[$net getName]"
      dict lappend spare_pins [$inst getName] $pin
    }
    dict set spare_used [$inst getName] $name
    lappend map_rows [list $name [$inst getName] [[$inst getMaster] getName] $function $joined]
  }
}

# Move the read data flops onto the new read nets
foreach bit {0 1} name {sink_wait backlog} {
  connect [[dict get $read_flop $bit] findITerm D] [$block findNet events_${name}_rdata]
}

# Read the chains in shift order
set chains {}
set stream [open $base_dir/scan_chains.txt]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> chain position clock name]} {
    fail "line of $base_dir/scan_chains.txt not understood: $line"
  }
  dict lappend chains $chain $name
  dict set chain_clock $chain $clock
}
close $stream

# Find the ungated core_clk leaves
# A leaf is the clock net of functional flops whose clock traces back to the
# core_clk port through buffers and inverters alone. A leaf behind a clock
# gate stops while its gate is off, so it is barred.
proc ungated_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [output_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return {}
    }
    set iterm [input_pin $inst A]
  }
  return {}
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  if {[ungated_root [$inst findITerm CLK]] ne "core_clk"} {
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
  dict set leaves [$net getName] [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}
puts "metal_fix: [dict size $leaves] ungated core_clk leaves"

# Trace a scan input back through buffers and delay cells
proc scan_source {iterm} {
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

# Join each flop to its nearest leaf and to a scan link of that leaf
# The flop takes the place of the link A to B: A shifts into the flop, and
# the flop into B through the group's buffer, which the join trial found
# the link to need for its hold margin. The flop's scan enable is B's.
foreach name {sink_wait backlog} {
  set group [dict get $block_group $name]
  set stem [format "%s%02d" $spare_prefix $group]
  set flop [$block findInst ${stem}_flop_0]
  set buffer [$block findInst ${stem}_buf_0]
  set here [centre $flop]

  set leaf ""
  dict for {net centroid} $leaves {
    set reach [distance $centroid $here]
    if {$leaf eq "" || $reach < $leaf_reach} {
      set leaf $net
      set leaf_reach $reach
    }
  }
  set leaf_net [$block findNet $leaf]

  set link ""
  dict for {chain names} $chains {
    for {set index 0} {$index + 1 < [llength $names]} {incr index} {
      set launch [$block findInst [lindex $names $index]]
      set capture [$block findInst [lindex $names [expr {$index + 1}]]]
      if {[[$launch findITerm CLK] getNet] ne $leaf_net || [[$capture findITerm CLK] getNet] ne $leaf_net} {
        continue
      }
      if {[top_level [[$capture findITerm SI] getNet]] > $eco_top_level || [top_level [[$capture findITerm SE] getNet]] > $eco_top_level} {
        continue
      }
      set reach [expr {[distance [centre $launch] $here] + [distance [centre $capture] $here]}]
      if {$link eq "" || $reach < $link_reach} {
        set link [list $chain $index $launch $capture]
        set link_reach $reach
      }
    }
  }
  if {$link eq ""} {
    fail "no scan link inside leaf $leaf for the $name flop"
  }
  lassign $link chain index launch capture
  set source [scan_source [$capture findITerm SI]]
  if {$source eq "NULL" || [$source getInst] ne $launch || [[$source getMTerm] getName] ne "QN"} {
    fail "[$capture getName]/SI is not driven from [$launch getName]/QN"
  }
  set scan_net [[$capture findITerm SI] getNet]
  set enable_net [[$capture findITerm SE] getNet]

  connect [$flop findITerm CLK] $leaf_net
  connect [$flop findITerm SI] $scan_net
  connect [$flop findITerm SE] $enable_net
  connect [$buffer findITerm A] [$block findNet events_${name}_n]
  connect [$buffer findITerm Y] [new_net events_${name}_scan]
  connect [$capture findITerm SI] [$block findNet events_${name}_scan]
  dict set spare_used [$buffer getName] $name
  dict lappend spare_pins [$buffer getName] A Y
  dict lappend spare_pins [$flop getName] CLK SI SE
  lappend map_rows [list $name [$buffer getName] [[$buffer getMaster] getName] "scan link buffer" \
    [list A=events_${name}_n Y=events_${name}_scan]]
  lappend map_rows [list $name [$flop getName] [[$flop getMaster] getName] "clock and scan" \
    [list CLK=$leaf SI=[$scan_net getName] SE=[$enable_net getName]]]
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [$flop getName]]
  dict set joins $name [list $leaf $leaf_reach $chain $index [$launch getName] [$capture getName]]
  puts [format "metal_fix: %s flop %s on leaf %s (%d sinks, %.1f um), chain %d between positions %d and %d" \
    $name [$flop getName] $leaf [llength [input_loads $leaf_net]] $leaf_reach $chain $index [expr {$index + 1}]]
}

# Check the edited netlist
foreach name [dict keys $spare_used] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      fail "$name/[[$iterm getMTerm] getName] is open"
    }
  }
}
dict for {name net} $changed {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1} {
    fail "net $name has $drivers drivers"
  }
  if {![llength [input_loads $net]] && ![llength [$net getBTerms]]} {
    fail "net $name has no load"
  }
}

# Sort the changed nets
# A net that only gained pins keeps its wiring, and a branch from its
# nearest old pin reaches the new ones. A net that lost a pin, a tie net
# among them, is routed again whole, and a new net is routed.
set classes {}
set rerouted 0
dict for {name net} $changed {
  if {[dict exists $created $name]} {
    dict set classes $name [list new]
    continue
  }
  set pins [dict create]
  foreach iterm [$net getITerms] {
    dict set pins [pin_name $iterm] $iterm
  }
  set lost 0
  foreach pin [dict get $base_pins $name] {
    if {![dict exists $pins $pin]} {
      set lost 1
    }
  }
  if {$lost} {
    dict set classes $name [list rewired]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
    continue
  }
  set added {}
  set sum_x 0.0
  set sum_y 0.0
  dict for {pin iterm} $pins {
    if {$pin ni [dict get $base_pins $name]} {
      lappend added $pin
      lassign [pin_xy $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set middle [list [expr {$sum_x / [llength $added]}] [expr {$sum_y / [llength $added]}]]
  set tap ""
  foreach pin [dict get $base_pins $name] {
    set reach [distance [pin_xy [dict get $pins $pin]] $middle]
    if {$tap eq "" || $reach < $tap_reach} {
      set tap $pin
      set tap_reach $reach
    }
  }
  dict set classes $name [list grown $tap {*}$added]
}
set counts {new 0 grown 0 rewired 0}
dict for {name class} $classes {
  dict incr counts [lindex $class 0]
}
puts "metal_fix: [dict size $spare_used] spare cells used in [llength $used_groups] groups, [dict size $changed] nets changed:\
 [dict get $counts new] new, [dict get $counts grown] grown (their wiring kept and extended), [dict get $counts rewired] rewired and routed again ($rerouted had wires)"

# Write the edited layout, the changed nets, the map and the new chains
write_def $eco_dir/8_edit.def
write_db $eco_dir/8_edit.odb

set stream [open $eco_dir/changed_nets.txt w]
puts $stream "# net class, and for a grown net its tap pin and its new pins"
foreach name [lsort [dict keys $changed]] {
  puts $stream [join [concat [list $name] [dict get $classes $name]] " "]
}
close $stream

set stream [open $eco_dir/events_map.txt w]
puts $stream "# block instance cell function connections"
foreach row $map_rows {
  lassign $row name inst cell function joined
  puts $stream [format "%s %s %s {%s} {%s}" $name $inst $cell $function [join $joined " "]]
}
close $stream

set stream [open $eco_dir/spares_used.txt w]
puts $stream "# spare cells that the fix uses: instance block pins that it joins (the other inputs stay on the tie)"
foreach name [lsort [dict keys $spare_used]] {
  puts $stream "$name [dict get $spare_used $name] [lsort [dict get $spare_pins $name]]"
}
close $stream

set stream [open $eco_dir/register_map.txt w]
puts $stream "# spare flop and the RTL register that it implements"
foreach name {sink_wait backlog} register {u_regs.events_q[0] u_regs.events_q[1]} {
  puts $stream "[format "%s%02d_flop_0" $spare_prefix [dict get $block_group $name]] $register"
}
close $stream

set stream [open $eco_dir/scan_chains.txt w]
puts $stream "# chain position clock instance (SDFH shifts QN, so each stage inverts)"
foreach chain [lsort -integer [dict keys $chains]] {
  set clock [dict get $chain_clock $chain]
  set position 0
  foreach name [dict get $chains $chain] {
    puts $stream "$chain $position $clock $name"
    incr position
  }
}
close $stream
puts "metal_fix: wrote $eco_dir/8_edit.def, changed_nets.txt, events_map.txt, spares_used.txt, register_map.txt, scan_chains.txt"
