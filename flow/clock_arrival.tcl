# Clock arrival in seconds at each pin, midway between the early and the late
# path of the rising edge, for one clock at one corner. Returns {pin seconds}.
proc bicm_arrivals {pins clock corner} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^ } [$path tag] -> path_corner path_clock]
            && $path_corner eq $corner && $path_clock eq $clock} {
          lappend times [$path arrival]
        }
      }
      $paths finish
    }
    if {[llength $times]} {
      dict set found $pin [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    }
  }
  return $found
}

proc bicm_mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins of one clock, without SRAMs, clock gates and the CFG
# divider, whose output is a clock of its own.
proc bicm_register_pins {clock corner} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_* $master] || [string match *lgcp* $master] || [string match *cfg_divider* $instance]} continue
    lappend pins $pin
  }
  return [bicm_arrivals $pins $clock $corner]
}
