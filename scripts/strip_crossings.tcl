# nets whose cells lie on both sides of a store row
#
# Global placement does not see that the strips block wires, so this count
# over the placed database is the first sign of the TopMetal1 crossings that
# detailed routing failed on over the lower store row.
set odb $::env(PLACED_ODB)
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set rows {}
foreach inst [$block getInsts] {
  if {[string match u_store* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set rows [$inst getOrient] [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
if {[dict size $rows] != 2} {
  error "strip crossings: expected a lower (MX) and an upper (R0) store row"
}

foreach {orient label} {MX lower R0 upper} {
  lassign [dict get $rows $orient] bottom top
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set below 0
    set above 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set y [expr {[lindex [$inst getLocation] 1] / $dbu}]
      if {$y < $bottom} {set below 1}
      if {$y > $top} {set above 1}
    }
    if {$below && $above} {
      incr count
    }
  }
  puts "strip crossings: $label store row, $count nets"
}
