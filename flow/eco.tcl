set root [file normalize [file join [file dirname [info script]] ..]]
set flow_results $root/build/flow/results/ihp-sg13g2/bicm
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$flow_results/base/6_final.odb"}]
set output [expr {[info exists ::env(ECO_RESULTS)] ? $::env(ECO_RESULTS) : "$flow_results/eco"}]
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

# both corners, as in the flow
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
}
read_db $input

set ::env(BICM_CONSTRAINTS) $root/constraints
set ::clock_tree_built 1
read_sdc $root/constraints/bicm_flow.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# extracted parasitics of the routed database
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "bicm eco: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# pin sets of every net, to find the nets that the repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
global_route -start_incremental
set before [net_pins]

repair_timing -setup -hold -hold_margin 0.03 -repair_tns 100 -match_cell_footprint -verbose
detailed_placement
check_placement -verbose

# Wires of every net whose pins changed or moved are removed, so that the
# detailed router routes them afresh instead of keeping stale segments.
set touched 0
dict for {name pins} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "bicm eco: $touched nets rerouted"
global_route -end_incremental

file mkdir $output
detailed_route -output_drc $output/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
repair_antennas
detailed_route -output_drc $output/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
check_antennas

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts "bicm eco: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $output/6_1_fill.odb
write_sdc -no_timestamp $output/6_1_fill.sdc
file copy -force $output/6_1_fill.sdc $output/6_final.sdc
