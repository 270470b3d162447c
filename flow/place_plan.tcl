# band south of the lower store row
#
# Global placement does not see that the store strips block wires. It put
# the group formatter, source register and row shifter south of the lower
# store row, on the straight line from the baseband pins to the lanes, and
# several hundred of their nets then crossed the strips on TopMetal1, where
# detailed routing left shorts against the supply straps. The rows along the
# south side of the lower store row are blocked, which keeps that logic in
# the west band and the row channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the placement stage no longer carries MACRO_PLACE_HALO, so the band starts
# at the halo of the floorplan (20 um)
set halo 20.0
set depth 120.0

set store_x0 {}
set store_x1 {}
set lower_y0 {}
foreach inst [$block getInsts] {
  if {![string match u_store* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend store_x0 [expr {[$box xMin] / double($dbu)}]
  lappend store_x1 [expr {[$box xMax] / double($dbu)}]
  if {[$inst getOrient] eq "MX"} {
    lappend lower_y0 [expr {[$box yMin] / double($dbu)}]
  }
}
set west [expr {[tcl::mathfunc::min {*}$store_x0] - $halo}]
set east [expr {[tcl::mathfunc::max {*}$store_x1] + $halo}]
set top [expr {[tcl::mathfunc::min {*}$lower_y0] - $halo}]
create_blockage -region [list $west [expr {$top - $depth}] $east $top]
puts [format "bicm place: rows blocked from %.2f to %.2f south of the lower store row" [expr {$top - $depth}] $top]
