proc bicm_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "bicm clock: no instance $name"
  }
  return $inst
}

proc bicm_move {name x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [bicm_inst $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc bicm_output_net {name} {
  foreach iterm [[bicm_inst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "bicm clock: $name drives no net"
}

proc bicm_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc bicm_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A new cell whose input joins net, placed at x y in um for the legalizer to
# settle. Returns its output net, which is empty until loads are moved onto it.
proc bicm_buffer {name master_name net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach mterm [$master getMTerms] {
    switch [$mterm getIoType] {
      INPUT  { [$inst findITerm [$mterm getName]] connect $net }
      OUTPUT { [$inst findITerm [$mterm getName]] connect $output }
    }
  }
  bicm_move $name $x $y
  return $output
}

# Registers behind the ports whose names match pattern, found by walking
# from each port through its port buffers and delay cells. Returns their
# instance names.
proc bicm_port_registers {pattern} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[[$inst getMaster] isSequential]} {
            dict set registers [$inst getName] 1
          } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            lappend next [[$inst findITerm [expr {$output ? "A" : "X"}]] getNet]
          }
        }
      }
      set nets $next
    }
  }
  return [dict keys $registers]
}
