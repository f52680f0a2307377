# Mutant netlist for the equivalence check

lassign $argv source out stages threads libraries
set_thread_count $threads
foreach library [split [string trim [read [open $libraries]]]] {
    read_liberty $library
}

# Keep every register under its own name, so both netlists pair one to one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top aln $source

# Keep the clock gates, also those that a mutant holds open
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -effort low -stages $stages
write_netlist -flat $out
