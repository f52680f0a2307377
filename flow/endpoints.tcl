# Endpoint check

source [file join [file dirname [info script]] spares_common.tcl]

# Stop on an endpoint that no clock or bound reaches, an unclocked register or a loop
# The reset synchronisers' first stages have only a set_max_delay from their
# ports, which check_setup still lists, so an endpoint counts as open only
# when no constrained path reaches it.
# The spare flops are excluded by name, and only they: their clock, data,
# scan input and scan enable are tied low, since they are outside the function
# and the chains until a metal fix joins them.
# Their pins are the only ones that may be unclocked or unconstrained.
proc spare_pin {pin} {
  set slash [string last / $pin]
  if {$slash < 0} {
    return 0
  }
  return [expr {[llength [spare_parts [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]] > 0}]
}

proc check_endpoints {stage} {
  with_output_to_variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
  set counts {}
  set listed {}
  set section ""
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)$} $line -> count what]} {
      set section [string trimright $what .]
      dict set counts $section $count
      dict set listed $section {}
    } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
      dict lappend listed $section $pin
    } elseif {[string trim $line] ne ""} {
      set section ""
      if {[regexp {^Warning} $line]} {
        error "$stage: check_setup line not understood: $line"
      }
    }
  }
  set spares 0
  dict for {section count} $counts {
    set pins [dict get $listed $section]
    if {[llength $pins] != $count} {
      error "$stage: check_setup counts $count $section but lists [llength $pins]"
    }
    set functional {}
    foreach pin $pins {
      if {[spare_pin $pin]} {
        incr spares
      } else {
        lappend functional $pin
      }
    }
    if {[regexp {unconstrained endpoint} $section]} {
      set open {}
      foreach pin $functional {
        set endpoint [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
        with_output_to_variable path_report {report_checks -to $endpoint -format end}
        if {![regexp {\(MET\)|\(VIOLATED\)} $path_report]} {
          lappend open $pin
        }
      }
      if {[llength $open]} {
        error "$stage: [llength $open] unconstrained endpoints, such as [lrange $open 0 2]"
      }
    } elseif {[regexp {unclocked|combinational|register} $section]} {
      if {[llength $functional]} {
        error "$stage: [llength $functional] $section, such as [lrange $functional 0 2]"
      }
    } else {
      error "$stage: check_setup finding not understood: $count $section"
    }
  }
  puts "$stage: every endpoint is constrained ($spares spare-flop pins excluded by name)"
}
