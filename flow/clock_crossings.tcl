# Tree nets across a store row or a macro
#
# A clock net crosses an obstacle when two of its pins, its driver and a load
# or two loads, have the obstacle between them across the whole of their
# bounding box, so that no monotone route joins them. Each store row counts
# as one obstacle from its first strip to its last, gaps included, and the
# other SRAMs count one by one. Obstacles are taken 1 um inside their edges,
# so that an SRAM clock pin on an edge lies on the side that it faces.
proc bicm_obstacles {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set corners [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    if {[string match {u_store*} [$inst getName]]} {
      set key [lindex $corners 1]
      if {[dict exists $rows $key]} {
        lassign [dict get $rows $key] x0 y0 x1 y1
        lset corners 0 [expr {min($x0, [lindex $corners 0])}]
        lset corners 2 [expr {max($x1, [lindex $corners 2])}]
      }
      dict set rows $key $corners
    } else {
      lappend obstacles [$inst getName] $corners
    }
  }
  set index 0
  foreach key [lsort -real [dict keys $rows]] {
    lappend obstacles "store row $index" [dict get $rows $key]
    incr index
  }
  set inset {}
  foreach {name corners} $obstacles {
    lassign $corners x0 y0 x1 y1
    lappend inset $name [list [expr {$x0 + 1.0}] [expr {$y0 + 1.0}] [expr {$x1 - 1.0}] [expr {$y1 - 1.0}]]
  }
  return $inset
}

proc bicm_pin_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# name of the obstacle between two points, or empty
proc bicm_between {first second obstacles} {
  lassign $first x1 y1
  lassign $second x2 y2
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  foreach {name box} $obstacles {
    lassign $box x0 y0 x1 y1
    if {($x0 <= $low_x && $x1 >= $high_x && $y0 >= $low_y && $y1 <= $high_y)
        || ($y0 <= $low_y && $y1 >= $high_y && $x0 >= $low_x && $x1 <= $high_x)} {
      return $name
    }
  }
  return ""
}

# {net obstacle} for every clock net with pins on opposite sides of one
proc bicm_clock_crossings {} {
  set obstacles [bicm_obstacles]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
        lappend points [bicm_pin_point $iterm]
      }
    }
    set crossed ""
    for {set first 0} {$first < [llength $points] && $crossed eq ""} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $points] && $crossed eq ""} {incr second} {
        set crossed [bicm_between [lindex $points $first] [lindex $points $second] $obstacles]
      }
    }
    if {$crossed ne ""} {
      lappend found [list [$net getName] $crossed]
    }
  }
  return $found
}

# The designed crossings are the nets into these buffers, one on each side
# of a row from their drivers.
set ::bicm_crossing_ends {core_entry_north core_entry_south cell_entry_north cell_entry_south}

proc bicm_crossing_nets {} {
  set nets {}
  foreach name $::bicm_crossing_ends {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "bicm crossings: no buffer $name"
    }
    lappend nets [[[$inst findITerm A] getNet] getName]
  }
  return $nets
}

# Counts the crossings, lists them in a report and fails on any net that is
# not a designed crossing.
proc bicm_check_crossings {stage report} {
  set designed [bicm_crossing_nets]
  set others 0
  set channel [open $report w]
  foreach entry [bicm_clock_crossings] {
    lassign $entry name obstacle
    set kind [expr {$name in $designed ? "designed" : "other"}]
    puts $channel "$kind\t$name\t$obstacle"
    if {$kind eq "other"} {
      incr others
    }
  }
  close $channel
  puts "bicm crossings: $stage, [llength $designed] designed crossings and $others other clock nets across a row or macro ($report)"
  if {$others} {
    error "bicm crossings: $others clock nets cross a store row or macro at $stage"
  }
}

# Manhattan length between a net's two pins, in um
proc bicm_pin_distance {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
      lappend points [bicm_pin_point $iterm]
    }
  }
  if {[llength $points] != 2} {
    error "bicm crossings: [$net getName] has [llength $points] pins, not two"
  }
  lassign $points first second
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# The same on the global router's grid, in um: the steps between the cells
# that hold the two pins, and the steps along the cells that the net's
# guides cover. The router's own length (report_wire_length) counts a cell
# once more wherever the route changes layer.
proc bicm_grid_cell {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set column [expr {[llength [lmap line [$grid getGridX] {expr {$line <= $x * $dbu ? 1 : [continue]}}]] - 1}]
  set row [expr {[llength [lmap line [$grid getGridY] {expr {$line <= $y * $dbu ? 1 : [continue]}}]] - 1}]
  return [list $column $row]
}

proc bicm_grid_size {} {
  set block [ord::get_db_block]
  set lines [[$block getGCellGrid] getGridY]
  return [expr {([lindex $lines 1] - [lindex $lines 0]) / double([$block getDbUnitsPerMicron])}]
}

proc bicm_grid_distance {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
      lappend cells [bicm_grid_cell {*}[bicm_pin_point $iterm]]
    }
  }
  if {[llength $cells] != 2} {
    error "bicm crossings: [$net getName] has [llength $cells] pins, not two"
  }
  lassign $cells first second
  return [expr {(abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])) * [bicm_grid_size]}]
}

proc bicm_guide_length {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set size [bicm_grid_size]
  set cells {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lassign [bicm_grid_cell [expr {[$box xMin] / double($dbu) + 0.5 * $size}] [expr {[$box yMin] / double($dbu) + 0.5 * $size}]] column0 row0
    lassign [bicm_grid_cell [expr {[$box xMax] / double($dbu) - 0.5 * $size}] [expr {[$box yMax] / double($dbu) - 0.5 * $size}]] column1 row1
    for {set column $column0} {$column <= $column1} {incr column} {
      for {set row $row0} {$row <= $row1} {incr row} {
        dict set cells "$column $row" 1
      }
    }
  }
  if {![dict size $cells]} {
    error "bicm crossings: [$net getName] has no guides"
  }
  return [expr {([dict size $cells] - 1) * $size}]
}
