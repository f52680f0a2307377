# Setup slack of the paths that the derivative's distances lengthen

source [file join [file dirname [info script]] .. flow read_design.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set database $build_dir/$stage.odb

proc fail {message} {
  puts "named_paths: FAIL, $message"
  exit 1
}

if {![file exists $database]} {
  fail "no $database"
}

# Load the stage as setup_groups does
read_db $database
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set spef $build_dir/${stage}_rc.spef
set ::clock_tree_built [expr {![string match 3_* $stage]}]
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set wires "parasitics from $spef"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "named_paths: $stage, $wires, setup at the slow corner"

# Path groups: name, start registers, end pins as a pattern of names
set groups {
  "queue head to classified record" {u_compactor.out_entry_q*} {^u_compactor\.class_(record|primary)_q.*/D$}
  "classified record to candidate write" {u_compactor.class_record_q* u_compactor.class_primary_q* u_compactor.class_valid_q*} {^u_compactor\.cand_(wdata|addr|we)_q.*/D$}
  "candidate write to the banks" {u_compactor.cand_*_q* u_match_refit.cand_*_q*} {^u_cand_ram[01]\.u_macro/}
  "pixel beat to the extractor" {u_tile_control.beat_data_q*} {^u_extractor\.[^/]*/D$}
  "extractor pixels to lanes 0 to 3" {u_extractor.read_pixels_q*} {^u_extractor\.g_lane\[[0-3]\]\..*/D$}
  "extractor pixels to lanes 4 to 7" {u_extractor.read_pixels_q*} {^u_extractor\.g_lane\[[4-7]\]\..*/D$}
  "bin word to the comparators" {u_match_refit.u_pair_unit.bin_word_q*} {^u_match_refit\.u_pair_unit\.g_compare\[[0-9]+\]\..*/D$}
}

# Report the worst path of each group, or say that it has none
set missing 0
foreach {name from to} $groups {
  set starts [get_cells -quiet $from]
  if {[llength $starts] == 0} {
    puts [format "named_paths: %-38s no start" $name]
    incr missing
    continue
  }
  set found ""
  foreach path [find_timing_paths -from $starts -path_delay max -sort_by_slack -group_path_count 20000 -endpoint_path_count 1 -scenes slow] {
    set end [get_full_name [get_property $path endpoint]]
    if {[regexp $to $end]} {
      set found $path
      break
    }
  }
  if {$found eq ""} {
    puts [format "named_paths: %-38s no timed path" $name]
    incr missing
    continue
  }
  set slack [get_property $found slack]
  set start [get_full_name [get_property $found startpoint]]
  puts [format "named_paths: %-38s %7.1f ps  %s -> %s" $name $slack $start $end]
}
if {$missing > 0} {
  fail "$missing groups without a path"
}
