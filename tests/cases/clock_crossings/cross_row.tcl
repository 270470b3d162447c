# One register of the north CORE band is hung on a leaf of the channel band,
# across the upper store row. The crossing check must then fail.
set root [file normalize [file join [file dirname [info script]] ../../..]]
read_db $::env(GOOD_ODB)
source $root/flow/clock_nets.tcl
source $root/flow/clock_crossings.tcl
set block [ord::get_db_block]

proc leaf_of {band} {
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clknet_leaf_*_core_tree_${band}_out [$net getName]]} {
      return $net
    }
  }
  error "no leaf of the $band band"
}

set moved ""
foreach iterm [bicm_loads [leaf_of north]] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    set moved $iterm
    break
  }
}
$moved disconnect
$moved connect [leaf_of channel]
puts "cross_row: [[$moved getInst] getName] hung on the channel band"
bicm_check_crossings "cross_row case" $::env(CASE_REPORT)
