set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# Places a macro with its bounding box at (x, y), snapped to the site grid of
# the core. The origin of an MX instance lies at its top edge, so the box is
# measured after the orientation is set.
proc place_at {inst x y orient} {
  upvar core_x0 core_x0 core_y0 core_y0 dbu dbu
  set x [expr {$core_x0 + floor(($x - $core_x0) / 0.48) * 0.48}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / 3.78) * 3.78}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts [format "bicm macro: %s %s at %.2f %.2f" [$inst getName] $orient $x $y]
}

set strips [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist]
set tables [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
set interleavers [macros_of RM_IHPSG13_1P_1024x64_c2_bm_bist]
if {[llength $strips] != 6 || [llength $tables] != 1 || [llength $interleavers] != 2} {
  error "bicm macro: expected 6 store strips, 1 table and 2 interleaver SRAMs"
}

set strip_width 784.48
set strip_height 191.34
set strip_gap 40.0
set channel 220.0
set east_clearance 20.0

# store, two rows of three around the row channel at mid-height
set middle [expr {($core_y0 + $core_y1) / 2}]
set store_x0 [expr {$core_x1 - $east_clearance - 3 * $strip_width - 2 * $strip_gap}]
set upper_y [expr {$middle + $channel / 2}]
set lower_y [expr {$middle - $channel / 2 - $strip_height}]
foreach inst $strips {
  regexp {u_store\\?\[(\d)} [$inst getName] -> index
  set x [expr {$store_x0 + ($index % 3) * ($strip_width + $strip_gap)}]
  if {$index < 3} {
    place_at $inst $x $upper_y R0
  } else {
    place_at $inst $x $lower_y MX
  }
}

# table, north edge above the west mouth of the channel
set table [lindex $tables 0]
set table_height [expr {double([[$table getMaster] getHeight]) / $dbu}]
place_at $table $store_x0 [expr {$core_y1 - $table_height}] R0

# interleaver memories, east part of the north and south edges
foreach inst $interleavers {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$core_x1 - $east_clearance - $width}]
  if {[string match *u_ti_a* [$inst getName]]} {
    place_at $inst $x [expr {$core_y1 - $height}] R0
  } else {
    place_at $inst $x $core_y0 MX
  }
}
