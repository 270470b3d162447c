set results $::env(ECO_RESULTS)
read_db $results/7_1_patch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# keep-out areas
#
# The SRAMs, the hard blockages over their halos and the band south of the
# lower store row are taken as they stand in the database. The clock
# crossings are the nets between the fixed crossing and entry buffers, which
# run through a strip gap or the east corridor. Each is kept clear by the
# halo width on both sides, so that no spare wire later competes with it for
# the gap's tracks.
set crossing_margin 20.0
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [box_um [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [box_um [$blockage getBBox]]
  }
}
set crossings 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM FIXED}} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set fixed_loads 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getPlacementStatus] in {FIRM FIXED}} {
        incr fixed_loads
      }
    }
    if {!$fixed_loads} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach load [$net getITerms] {
      lassign [box_um [[$load getInst] getBBox]] a0 b0 a1 b1
      set x0 [expr {min($x0, $a0)}]
      set y0 [expr {min($y0, $b0)}]
      set x1 [expr {max($x1, $a1)}]
      set y1 [expr {max($y1, $b1)}]
    }
    lappend keepouts [list [expr {$x0 - $crossing_margin}] [expr {$y0 - $crossing_margin}] \
      [expr {$x1 + $crossing_margin}] [expr {$y1 + $crossing_margin}]]
    puts [format "bicm spares: crossing %s from %.2f %.2f to %.2f %.2f kept clear" [$net getName] $x0 $y0 $x1 $y1]
    incr crossings
  }
}
if {$crossings == 0} {
  error "bicm spares: no clock crossing found between fixed buffers"
}

# rows and the sites taken by cells, fill left out
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Free spans of a row, in dbu, with the cells and keep-out areas taken out
proc free_spans {y} {
  upvar rows rows taken taken keepouts keepouts dbu dbu
  set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  foreach row [dict get $rows $y] {
    lassign $row x0 x1 orient y1
    foreach keepout $keepouts {
      lassign $keepout a0 b0 a1 b1
      if {$b0 * $dbu < $y1 && $y < $b1 * $dbu} {
        lappend used [list [expr {round($a0 * $dbu)}] [expr {round($a1 * $dbu)}]]
      }
    }
  }
  set spans {}
  foreach row [dict get $rows $y] {
    lassign $row x0 x1 orient
    set start $x0
    foreach span [lsort -integer -index 0 $used] {
      lassign $span a0 a1
      if {$a1 <= $start || $a0 >= $x1} continue
      if {$a0 > $start} {
        lappend spans [list $start $a0 $orient $x0]
      }
      set start [expr {max($start, $a1)}]
    }
    if {$start < $x1} {
      lappend spans [list $start $x1 $orient $x0]
    }
  }
  return $spans
}

# group mix
#
# Every tie cell drives at most eight pins, the library's fanout limit. The
# flop has a tie of its own. It is held in reset (RESET_B low) with its clock,
# data and scan pins low, so that its output is a known 0 in simulation.
set mix {
  inv_1_0 sg13g2_inv_1 {A} 1
  inv_1_1 sg13g2_inv_1 {A} 1
  inv_4 sg13g2_inv_4 {A} 1
  buf_4 sg13g2_buf_4 {A} 1
  nand2_0 sg13g2_nand2_1 {A B} 1
  nand2_1 sg13g2_nand2_1 {A B} 1
  nor2_0 sg13g2_nor2_1 {A B} 2
  nor2_1 sg13g2_nor2_1 {A B} 2
  a21oi sg13g2_a21oi_1 {A1 A2 B1} 2
  mux2 sg13g2_mux2_1 {A0 A1 S} 3
  xnor2 sg13g2_xnor2_1 {A B} 3
  flop sg13g2_sdfrbpq_1 {CLK D SCD SCE RESET_B} 0
}
set ties {0 1 2 3}
set tie_master sg13g2_tielo
set tie_pin L_LO

# group grid
#
# Points lie at a 200 um pitch, centred on the core. A point whose window
# touches a keep-out area gets no group.
set pitch 200.0
set window_x 25.0
set window_y 12.0
set search_rows 8
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set columns [expr {int(floor(($core_x1 - $core_x0) / $pitch))}]
set lines [expr {int(floor(($core_y1 - $core_y0) / $pitch))}]
set offset_x [expr {($core_x1 - $core_x0 - ($columns - 1) * $pitch) / 2}]
set offset_y [expr {($core_y1 - $core_y0 - ($lines - 1) * $pitch) / 2}]
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

set groups 0
set spare_cells 0
set spare_area 0.0
set map [open $results/spare_groups.txt w]
puts $map "group x_um y_um cells"
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + $offset_x + $column * $pitch}]
    set y [expr {$core_y0 + $offset_y + $line * $pitch}]
    if {[overlaps [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]] $keepouts]} continue
    set group spare_${column}_$line

    set cells {}
    foreach tie $ties {
      lappend cells [list ${group}_tie_$tie $tie_master]
    }
    foreach {suffix master pins tie} $mix {
      lappend cells [list ${group}_$suffix $master]
    }
    set cells [lsort -decreasing -integer -index 2 [lmap cell $cells {
      list {*}$cell [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
    }]]

    # Each cell takes the free site nearest the point, widest cell first.
    set point_x [expr {round($x * $dbu)}]
    set point_y [expr {round($y * $dbu)}]
    set near [lmap pair [lrange [lsort -integer -index 0 [lmap row_y $row_ys {
      list [expr {abs($row_y + $row_height / 2 - $point_y)}] $row_y
    }]] 0 [expr {2 * $search_rows}]] { lindex $pair 1 }]
    foreach cell $cells {
      lassign $cell name master_name width
      set master [[ord::get_db] findMaster $master_name]
      set best {}
      foreach row_y $near {
        foreach span [free_spans $row_y] {
          lassign $span x0 x1 orient origin
          set left [expr {$origin + int(ceil(($x0 - $origin) / double($site_width))) * $site_width}]
          set right [expr {$origin + int(floor(($x1 - $width - $origin) / double($site_width))) * $site_width}]
          if {$right < $left} continue
          set want [expr {$origin + int(round(($point_x - $width / 2 - $origin) / double($site_width))) * $site_width}]
          set place_x [expr {min(max($want, $left), $right)}]
          set cost [expr {abs($place_x + $width / 2 - $point_x) + abs($row_y + $row_height / 2 - $point_y)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $place_x $row_y $orient]
          }
        }
      }
      if {![llength $best]} {
        error "bicm spares: no free site for $name"
      }
      lassign $best cost place_x place_y orient
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $place_x $place_y
      set box [$inst getBBox]
      $inst setLocation [expr {2 * $place_x - [$box xMin]}] [expr {2 * $place_y - [$box yMin]}]
      $inst setPlacementStatus PLACED
      dict lappend taken $place_y [list $place_x [expr {$place_x + $width}]]
      set spare_area [expr {$spare_area + [um $width] * [um [$master getHeight]]}]
      incr spare_cells
    }

    # A tie net must not share its tie cell's name, or a SPEF reader takes
    # the net's nodes (name:index) for pins of the cell.
    foreach tie $ties {
      set net [odb::dbNet_create $block ${group}_low_$tie]
      [[$block findInst ${group}_tie_$tie] findITerm $tie_pin] connect $net
    }
    foreach {suffix master pins tie} $mix {
      set inst [$block findInst ${group}_$suffix]
      foreach pin $pins {
        [$inst findITerm $pin] connect [$block findNet ${group}_low_$tie]
      }
    }
    puts $map [format "%s %.2f %.2f %d" $group $x $y [llength $cells]]
    incr groups
  }
}
close $map

# Supplies are joined before the spares are made dont_touch, because
# global_connect skips dont_touch cells. The flops stay free, since the tree
# builder stops on a dont_touch flop (ODB-0370).
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    $inst setDoNotTouch 1
  }
}

puts [format "bicm spares: %d groups at a pitch of %.0f um, %d cells, %.1f um2" $groups $pitch $spare_cells $spare_area]
puts [format "bicm spares: %.1f%% of the standard cell area of %.0f um2" [expr {100.0 * $spare_area / $cell_area}] $cell_area]
if {$groups == 0} {
  error "bicm spares: no group placed"
}

write_db $results/7_2_spares.odb
