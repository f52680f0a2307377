# Broken copies of a metal fix on the spares

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow spares_common.tcl]
set case $::env(BREAK_CASE)
set cell $::env(BREAK_CELL)
set work $::env(BREAK_DIR)
set used_list $::env(BREAK_USED)
file mkdir $work

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(BREAK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find a spare and free it for editing
# The fix leaves the spares and the nets it did not touch dont_touch, and
# the database refuses to edit them until that is cleared.
proc free_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "break: no instance $name"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

# Read the used list
set header {}
set lines {}
set stream [open $used_list]
while {[gets $stream line] >= 0} {
  if {[string match #* $line]} {
    lappend header $line
  } elseif {[string trim $line] ne ""} {
    lappend lines $line
  }
}
close $stream

# Tell whether a clock pin sees a clock gate on its way to a port
set gated_nets {}
proc behind_gate {iterm} {
  global gated_nets
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set name [$net getName]
  if {![dict exists $gated_nets $name]} {
    set gated 0
    set source [driver $net]
    if {$source ne "NULL"} {
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gated 1
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        set gated [behind_gate [$inst findITerm A]]
      }
    }
    dict set gated_nets $name $gated
  }
  return [dict get $gated_nets $name]
}

set layout_changed 0
switch -- $case {
  unlisted-cell {
    # Drop a used cell from the list, leaving its connections
    set kept [lsearch -all -inline -not -regexp $lines "^$cell\\s"]
    if {[llength $kept] != [llength $lines] - 1} {
      error "break: $cell is not in $used_list"
    }
    set lines $kept
    puts "break: $cell dropped from the used list"
  }
  listed-unused {
    # List an unused spare as used, with its inputs and output
    if {[lsearch -regexp $lines "^$cell\\s"] >= 0} {
      error "break: $cell is already in $used_list"
    }
    set inst [free_spare $cell]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend pins [[$iterm getMTerm] getName]
      }
    }
    lappend lines "$cell decode [lsort $pins]"
    puts "break: $cell listed with [lsort $pins], its connections left on the tie"
  }
  loaded-unused {
    # Find the functional gate nearest to the spare, with an input on a signal net
    set spare [free_spare $cell]
    set here [centre $spare]
    set best_distance 1e18
    set target NULL
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[is_spare $inst] || [$inst isDoNotTouch] || [$master isBlock] || [$master isSequential] ||
          ![regexp {^(INV|BUF|NAND|NOR|AND|OR|AO|OA|XOR|XNOR)} [$master getName]]} {
        continue
      }
      set reach [distance [centre $inst] $here]
      if {$reach >= $best_distance} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
          continue
        }
        set source [driver $net]
        if {$source ne "NULL" && ![is_spare [$source getInst]]} {
          set best_distance $reach
          set target $iterm
          break
        }
      }
    }
    if {$target eq "NULL"} {
      error "break: no functional gate near $cell"
    }

    # Move that input onto the spare output
    set pin "[[$target getInst] getName]/[[$target getMTerm] getName]"
    set old_net [[$target getNet] getName]
    $target disconnect
    set load_net [odb::dbNet_create $block "${cell}_load"]
    [$spare findITerm Y] connect $load_net
    $target connect $load_net
    puts [format "break: %s moved from %s to %s/Y, %.2f um away" $pin $old_net $cell [expr {$best_distance / double($dbu)}]]
    set layout_changed 1
  }
  gated-leaf {
    # Find the gated leaf nearest to the used flop
    set flop [free_spare $cell]
    set here [centre $flop]
    set best_distance 1e18
    set leaf NULL
    foreach inst [$block getInsts] {
      if {[is_spare $inst] || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set reach [distance [centre $inst] $here]
      if {$reach < $best_distance && [behind_gate [$inst findITerm CLK]]} {
        set best_distance $reach
        set leaf [[$inst findITerm CLK] getNet]
      }
    }
    if {$leaf eq "NULL"} {
      error "break: no gated clock leaf in the layout"
    }

    # Move the flop's clock onto that leaf
    set clock [$flop findITerm CLK]
    set old_net [[$clock getNet] getName]
    $leaf setDoNotTouch 0
    $clock disconnect
    $clock connect $leaf
    puts [format "break: %s/CLK moved from %s to the gated leaf %s, %.2f um away" $cell $old_net [$leaf getName] \
      [expr {$best_distance / double($dbu)}]]
    set layout_changed 1
  }
  default {
    error "break: unknown case $case"
  }
}

# Write the list, and the layout when it changed
set copy [open $work/$case.used.txt w]
puts $copy [join [concat $header $lines] \n]
close $copy
puts "break: $work/$case.used.txt, [llength $lines] cells"
file delete $work/$case.odb
if {$layout_changed} {
  write_db $work/$case.odb
  puts "break: wrote $work/$case.odb"
} else {
  puts "break: layout unchanged"
}
