# The core holds the standard cells and the nine SRAMs at 47% utilization, as a
# 1.5:1 rectangle with its long sides north and south:
#   core area = (standard cell area + 1.508 mm2 of SRAMs) / 0.47
#   height = sqrt(core area / 1.5), width = 1.5 * height
# The buffers that ABC inserted are left out of the cell area, because the
# floorplan step removes them right after this hook, and each flop counts
# with the area of the scan flop that replaces it. The margins keep the die
# at 1.5:1 as well.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }

  # every flop becomes its larger scan twin right after this step
  if {[regexp {^sg13g2_(dfrbpq?_[12])$} [$master getName] -> flop]} {
    set twin [[ord::get_db] findMaster sg13g2_s$flop]
    set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $twin_area - $area}]
  }
}

set utilization 0.47
set aspect 1.5
set site_width 0.48
set row_height 3.78

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]

# margins for the pins, 4 rows high and 1.5 times that wide
set margin_y [expr {4 * $row_height}]
set margin_x [expr {round($aspect * $margin_y / $site_width) * $site_width}]

set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "bicm floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
