# Spare-cell helpers shared by the flow and the checks

# Group and role of a spare instance name, or an empty list
proc spare_parts {name} {
  global spare_prefix
  if {[regexp "^${spare_prefix}(\[0-9\]+)_(\[a-z0-9\]+)(?:_(\[0-9\]+))?$" $name -> group role index]} {
    return [list [scan $group %d] $role $index]
  }
  return {}
}

proc is_spare {inst} {
  return [expr {[llength [spare_parts [$inst getName]]] > 0}]
}

# Instance names of one group, each with its cell
proc spare_group_cells {group} {
  global spare_prefix spare_cells spare_tie_low spare_tie_high
  set cells {}
  set stem [format "%s%02d" $spare_prefix $group]
  foreach {role master count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells ${stem}_${role}_$index $master
    }
  }
  lappend cells ${stem}_tielo $spare_tie_low ${stem}_tiehi $spare_tie_high
  return $cells
}

# Name of a group's low tie net
proc spare_tie_net {group} {
  global spare_prefix
  return [format "%s%02d_lo" $spare_prefix $group]
}

# Every spare instance in the block
proc spare_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
      lappend found $inst
    }
  }
  return $found
}
