# Libraries and constraints

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# Read physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Read timing views at both corners
define_corners {*}[dict keys $corner_process]
dict for {corner process} $corner_process {
  foreach lib [concat [corner_libs $process] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# Worst slack of one corner, in ps
proc corner_slack {min_max corner} {
  with_output_to_variable report {report_checks -path_delay $min_max -scenes $corner -format slack_only}
  set worst {}
  foreach {- slack} [regexp -all -inline -line {^\S.*\s(-?[0-9.]+)$} $report] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Repair hold, giving the scan inputs a margin of their own
# The scan inputs are first taken out of the repair by a hold false path,
# which is removed again before their own pass. Each pass, from the router's
# hook named by the tool include, repairs only the ends under its margin. The platform bars the hold
# buffers (HB*xp67) with every other xp cell, and they are freed here only, so
# that a pin that needs 30 ps gets one delay cell rather than a stack of
# buffers.
proc repair_hold {margin scan_margin setup_margin} {
  set scan_inputs [get_pins -quiet */SI]
  if {![llength $scan_inputs]} {
    error "repair_hold: no scan input pins"
  }
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  if {![info exists ::env(HOLD_REPAIR_HOOK)]} {
    error "repair_hold: HOLD_REPAIR_HOOK is not set"
  }
  source $::env(HOLD_REPAIR_HOOK)
  unset_dont_use $delay_cells
  set_false_path -hold -to $scan_inputs
  hold_repair_pass $margin $setup_margin
  unset_path_exceptions -hold -to $scan_inputs
  hold_repair_pass $scan_margin $setup_margin
  set_dont_use $delay_cells
}

# Netlist helpers
proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
  }
  return $iterm
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}
