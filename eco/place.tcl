set results $::env(ECO_RESULTS)
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$results/7_3_scan.odb"}]

# places and orientations of the start cells
set start [odb::dbDatabase_create]
odb::read_db $start $::env(ECO_START)
set start_places {}
foreach inst [[[$start getChip] getBlock] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
odb::dbDatabase_destroy $start
puts "bicm place: [dict size $start_places] start cells, fill left out"

read_db $input
set block [ord::get_db_block]

# A new cell that the patch left unplaced starts at the mean of the cells
# that share its nets, for the legalizer to settle.
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} continue
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] in {NONE UNPLACED}} continue
      lappend xs [lindex [$neighbour getLocation] 0]
      lappend ys [lindex [$neighbour getLocation] 1]
    }
  }
  if {![llength $xs]} {
    error "bicm place: [$inst getName] is unplaced and shares no net with a placed cell"
  }
  $inst setLocation [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}] \
    [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
  incr unplaced
}
puts "bicm place: $unplaced unplaced new cells given a start location"

# statuses before the placement
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}

# Fill is taken out so that the legalizer sees the free sites, and put back
# afterwards wherever no new cell landed. Only the fill in the way of new
# cells is then lost, and the fill step of the route stage closes those
# gaps.
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [$box xMin] [$box yMin] [$box xMax]]
}
remove_fillers

# Start cells that are PLACED are locked for the legalizer, so that only
# new and spare cells move. SRAMs and the crossing buffers keep FIRM.
set locked 0
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "bicm place: $locked start cells locked"
detailed_placement
set restored 0
foreach inst [$block getInsts] {
  set status [dict get $statuses [$inst getName]]
  if {[$inst getPlacementStatus] ne $status} {
    $inst setPlacementStatus $status
    incr restored
  }
}
puts "bicm place: $restored placement statuses restored"
check_placement -verbose

# fill back where it is free
set new_spans {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend new_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set refilled 0
set dropped 0
foreach item $fill {
  lassign $item name master_name x y orient status x0 y0 x1
  set clear 1
  if {[dict exists $new_spans $y0]} {
    foreach span [dict get $new_spans $y0] {
      if {[lindex $span 0] < $x1 && $x0 < [lindex $span 1]} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr refilled
}
puts "bicm place: [llength $fill] fill cells taken out, $refilled put back, $dropped left out under new cells"

# The spares are dont_touch, which global_connect skips with a warning for
# each. Their supplies were joined when they were made, and the count below
# shows any cell left without them.
suppress_message ODB 383
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts "bicm place: $open_supplies supply pins unconnected"
if {$open_supplies} {
  error "bicm place: $open_supplies supply pins unconnected"
}

# start cells that moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} continue
  if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    if {$moved < 10} {
      puts "bicm place: $name moved from [dict get $start_places $name] to [$inst getLocation] [$inst getOrient]"
    }
    incr moved
  }
}
puts "bicm place: $moved start cells moved"
if {$moved} {
  error "bicm place: $moved start cells moved"
}

write_db $results/7_4_place.odb
