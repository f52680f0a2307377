# Clock tree

source [file join [file dirname [info script]] read_design.tcl]
source $flow_dir/spares_common.tcl

read_db $build_dir/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5, where the trunk runs
set_wire_rc -clock -layer M5

# Build the trees from LVT buffers with bounded skew
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set root_buffer BUFx16f_ASAP7_75t_L
set max_skew 40
clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size 24 \
  -max_skew $max_skew \
  -apply_ndr none

# Keep the spare flops from here on, now that the tree is built
set spare_flops 0
foreach inst [spare_insts] {
  if {[[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops dont_touch"

# List the leaf of each macro clock pin
# The macro clock pins stay on the tree as sinks, because this tree builder
# balances their leaves with the registers. Taken off and joined again after
# the tree, they arrived up to 80 ps late and failed hold by 73 ps.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set registers 0
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getName] eq "CLK" && [string match SDF* [[[$other getInst] getMaster] getName]]} {
        incr registers
      }
    }
    puts [format "cts: %s/%s on %s with %d registers" \
      [$inst getName] [[$iterm getMTerm] getName] [$net getName] $registers]
  }
}

# Give the trunk the wide rule on M5 and M6
# The trunk is every clock net that drives only clock buffers, so the leaf
# nets at the registers keep the default rule and their pin access.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
  }
  if {$loads > 0 && $loads == $buffers} {
    lappend trunk_nets [$net getName]
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
# Hold the trunk to M5 and M6 through the router's hook named by the tool include
if {[llength $trunk_nets]} {
  if {![info exists ::env(TRUNK_LAYER_HOOK)]} {
    error "cts: TRUNK_LAYER_HOOK is not set"
  }
  source $::env(TRUNK_LAYER_HOOK)
}
puts "cts: [llength $trunk_nets] trunk nets on M5 and M6 under the wide rule"

# Time ports from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Order the scan chains along the built tree
estimate_parasitics -placement
source $flow_dir/scan_order.tcl

# Repair slew, then setup and hold at both corners
# The fakeram inputs need about 50 ps of hold at every corner, so hold is
# repaired with the flow's margin on top of the library's hold time.
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Give the flops with setup slack to spare the regular Vt
# An LVT flop launches about 7 ps sooner than an RVT one at FF, which costs a
# hold buffer on most of its scan links and short paths.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFHx[0-9])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base vt] || [is_spare $inst]} {
    continue
  }
  set slack 1e9
  foreach pin {QN D SI} {
    set pin_slack [get_property [get_pins "[$inst getName]/$pin"] slack_max]
    if {$pin_slack ne "" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$slack > $flop_vt_slack} {
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    incr swapped
  }
}
puts "cts: $swapped flops moved to the regular Vt"
estimate_parasitics -placement
repair_hold $hold_margin $scan_hold_margin $setup_margin
detailed_placement
check_placement

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
write_verilog $build_dir/4_cts.v

# Report the tree and timing at each corner
estimate_parasitics -placement
report_cts
report_clock_skew
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -digits 3
  report_checks -path_delay min -corner $corner -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
