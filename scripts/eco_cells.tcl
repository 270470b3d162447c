# cells of the ECO's final database that its start database lacks, with their boxes in um
set start [odb::dbDatabase_create]
odb::read_db $start $::env(ECO_START)
set start_names {}
foreach inst [[[$start getChip] getBlock] getInsts] {
  dict set start_names [$inst getName] 1
}
odb::dbDatabase_destroy $start

read_db $::env(ECO_FINAL)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(ECO_CELLS) w]
set count 0
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set kind [expr {[string match spare_* [$inst getName]] ? "spare" : "new"}]
  puts $channel [format "%s %s %.3f %.3f %.3f %.3f" $kind [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  incr count
}
close $channel
puts "eco cells: $count cells written to $::env(ECO_CELLS)"
