# Rows stop a halo short of every SRAM. At 20 um the halo also fills the 40 um
# gaps between neighbouring store strips, which the placer would otherwise pack
# with logic and whose short rails no TopMetal1 strap would reach.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Global placement spreads cells over the whole core and ignores cut rows, so
# each halo, clipped to the core, is also a hard placement blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - $halo_x * $dbu, [$core xMin]) / double($dbu)}]
    set y0 [expr {max([$box yMin] - $halo_y * $dbu, [$core yMin]) / double($dbu)}]
    set x1 [expr {min([$box xMax] + $halo_x * $dbu, [$core xMax]) / double($dbu)}]
    set y1 [expr {min([$box yMax] + $halo_y * $dbu, [$core yMax]) / double($dbu)}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
  }
}
