# antennas with margin
#
# The flow's own round repairs to the exact ratio, and after detailed routing
# nets came back over it (run 33: 5 nets, worst 386 against 200). A second
# round here repairs to 80% of the limit, so that the detailed route's longer
# wires stay inside it.
repair_antennas -iterations 5 -ratio_margin 20
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# clock crossings on the global route
#
# No clock net may have a store row or macro between two of its pins except
# the designed crossings, and each of those must be routed within 10% of the
# Manhattan distance between its pins. Both are counted in the router's cells
# (7.2 um), the route along the cells that its guides cover. Both are written
# to a report that the gate before detailed routing reads, so that a miss
# leaves the database for inspection.
source $::env(BICM_ROOT)/flow/clock_nets.tcl
source $::env(BICM_ROOT)/flow/clock_crossings.tcl
write_guides $::env(RESULTS_DIR)/route.guide
set channel [open $::env(REPORTS_DIR)/grt_crossings.rpt w]
set designed [bicm_crossing_nets]
foreach entry [bicm_clock_crossings] {
  lassign $entry name obstacle
  if {$name ni $designed} {
    puts $channel "other $name {$obstacle}"
  }
}
foreach name $designed {
  set net [[ord::get_db_block] findNet $name]
  set distance [bicm_grid_distance $net]
  set length [bicm_guide_length $net]
  with_output_to_variable routed "report_wire_length -net $name -global_route"
  if {![regexp {global route wire length: ([0-9.]+)um} $routed -> router_length]} {
    error "bicm crossings: no global route length for $name in: $routed"
  }
  puts $channel [format "designed %s %.1f %.1f %.3f %.1f" $name $length $distance [expr {$length / $distance}] $router_length]
}
close $channel
puts "bicm crossings: global route, see $::env(REPORTS_DIR)/grt_crossings.rpt"

# parasitics of the global route for the gates before detailed routing, one
# file for each corner (5_1_grt_slow.spef, 5_1_grt_fast.spef)
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
