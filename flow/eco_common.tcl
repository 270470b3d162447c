proc bicm_report {label} {
  foreach side {max min} {
    foreach corner {slow fast} {
      puts [format "bicm eco: %s, %s %s %.3f ns" $label [expr {$side eq "max" ? "setup" : "hold"}] $corner \
        [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e9}]]
    }
  }
}

# pins of each net, with their cells' masters and places
proc bicm_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Starts an incremental global route and notes every net's pins and every
# cell's master, against which the edits are later found.
proc bicm_eco_start {} {
  global_route -start_incremental
  set ::bicm_pins_before [bicm_net_pins]
  set ::bicm_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::bicm_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Legalizes within 150 um with every cell that the ECO has not added or
# resized locked, so that only those cells move and the routing of the rest
# stands.
proc bicm_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $::bicm_masters $name] && [dict get $::bicm_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement 150
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Wires of every net whose pins changed, or whose cells were added, resized
# or moved, are removed, and the incremental global route ends with new
# guides for those nets. Returns their count.
proc bicm_eco_end {} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name pins} [bicm_net_pins] {
    if {[dict exists $::bicm_pins_before $name] && [dict get $::bicm_pins_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  global_route -end_incremental
  return $touched
}
