# Franeker-ALN synthesis

lassign $argv top lanes out sdc source_list threads
set sources [split [string trim [read [open $source_list]]]]
set_thread_count $threads
file mkdir $out
puts "synthesis: $top, LANES=$lanes, [llength $sources] sources, $threads threads"

# Pick the slow-corner libraries: flops and clock gates in LVT first,
# since the first library sets ps, then logic in three Vt, macros last
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set libraries [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT RVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_256x256} {
    lappend libraries $lib_dir/$macro.lib
}

# Read them, and list them for the equivalence check
set listing [open $out/libraries.txt w]
foreach library $libraries {
    read_liberty $library
    puts $listing $library
}
close $listing

# Bar DFFHQx4, which has no scan twin, so that every flop is a DFFHQN.
# The other bars follow the platform's list for placement and routing.
set_dont_use {DFFHQx4_ASAP7_75t_L DFFL* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Group cells by unit for the counts; logic is still optimised across units
set_keep_hierarchy -all -across -min_size 500

# Buffer wide fan-out in synthesis, such as the offset broadcast and the
# bin word, so that the mapper sizes the cells behind the trees it needs
set_layout_estimate -figures {pin_trees 16}

# Read the RTL and the constraints
if {$top eq "aln"} {
    read_rtl -top $top -parameter LANES=$lanes {*}$sources
} else {
    read_rtl -top $top {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

# Count the port budgets from the clock edge at the registers, as sign-off
# counts them from the mean clock arrival, not from the clock ports
set_clock_latency 0 [all_clocks]

# Build against a 10% late derate, twice that of sign-off, to leave the
# layout room on the match-refit loop's multipliers
set_timing_derate -late 1.10 -cell_delay

# Keep the instantiated clock gates, also those that are always enabled
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
puts "synthesis: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Map for the clock, with a long search over the sized cells
synthesize -effort max -stages $out/stages

# Write the netlist and the constraints it was built for
write_netlist -flat -paths $out/$top.v
file copy -force $sdc $out/$top.sdc

# Report area and timing
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt

# Count cells by threshold voltage and by unit
set by_vt [dict create LVT 0 RVT 0 SLVT 0 macro 0]
set by_unit [dict create]
set netlist [open $out/$top.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> master name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr by_vt [dict get {L LVT R RVT SL SLVT} $flavour]
    } elseif {[string match fake* $master]} {
        dict incr by_vt macro
    } else {
        continue
    }
    set unit [lindex [split $name .] 0]
    if {$unit eq $name} {
        set unit (top)
    }
    dict incr by_unit $unit
}
close $netlist

set total [expr {[dict get $by_vt LVT] + [dict get $by_vt RVT] + [dict get $by_vt SLVT]}]
set report [open $out/counts.txt w]
puts $report [format "%-24s %8s %7s" vt cells share]
foreach vt {LVT RVT SLVT} {
    set count [dict get $by_vt $vt]
    puts $report [format "%-24s %8d %6.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-24s %8d" "standard cells" $total]
puts $report [format "%-24s %8d" macros [dict get $by_vt macro]]
puts $report ""
puts $report [format "%-24s %8s" unit cells]
foreach unit [lsort [dict keys $by_unit]] {
    puts $report [format "%-24s %8d" $unit [dict get $by_unit $unit]]
}
close $report
puts "synthesis: $total cells, SLVT [format %.1f [expr {100.0 * [dict get $by_vt SLVT] / max($total, 1)}]]%"
