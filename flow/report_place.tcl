set root [file normalize [file join [file dirname [info script]] ..]]
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "$root/build/flow/results/ihp-sg13g2/bicm/base"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# slow corner only, where setup is judged
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
}
set stage [expr {[info exists ::env(PLACE_STAGE)] ? $::env(PLACE_STAGE) : "3_5_place_dp"}]
read_db $results/$stage.odb
set ::env(BICM_CONSTRAINTS) $root/constraints
read_sdc $root/constraints/bicm_flow.sdc
source $root/flow/rc.tcl
estimate_parasitics -placement

report_design_area
check_setup -verbose
report_worst_slack -max -digits 3
report_tns -digits 3
foreach group {core_clk cfg_clk cell_clk} {
  puts "\nworst setup paths to $group"
  report_checks -path_delay max -to [get_clocks $group] -group_path_count 3 -format end -digits 3
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3

# global route for congestion, which the flow itself reaches only after the tree
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) TopMetal1
source $root/flow/fastroute.tcl
global_route -allow_congestion -verbose -congestion_report_file $results/place_congestion.rpt
