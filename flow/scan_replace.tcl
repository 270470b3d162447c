# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace crashes on this kit once the grid exists. odb cannot swap
# masters with more pins, so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# one tie net for every scan data pin, split per flop below
lassign $::env(TIELO_CELL_AND_PORT) tie_master tie_port
set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie]
[$tie findITerm $tie_port] connect $tie_net

# flop swap
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(dfrbpq?_[12])$} $old_master -> flop]} {
    continue
  }
  set new_master [$db findMaster sg13g2_s$flop]
  if {$new_master eq "NULL"} {
    error "scan replace: no scan twin for $old_master"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect $tie_net
  incr swapped
}
puts "scan replace: $swapped flops swapped for scan flops"

# Give each scan data pin its own tie cell, as the floorplan step does for the
# other constants, so that the placer never sees one net across the core.
set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_master] 0] library]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_master/$tie_port
