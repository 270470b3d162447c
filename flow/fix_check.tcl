# Input pins over the library's slew or capacitance limits on sign-off's
# extraction of a database, one a line. The extraction leaves parasitics in
# the database that the detailed router takes for wires, so it runs in a
# session of its own.
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty -corner slow $sram_lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(FIX_CHECK_ODB)
source $root/flow/extract.tcl
set ::env(BICM_CONSTRAINTS) $root/constraints
set ::clock_tree_built 1
read_sdc $root/constraints/bicm_func8.sdc
set_propagated_clock [all_clocks]
bicm_extract [file rootname $::env(FIX_CHECK_OUT)].spef

report_check_types -max_slew -max_capacitance -violators -no_line_splits > [file rootname $::env(FIX_CHECK_OUT)].rpt
set channel [open [file rootname $::env(FIX_CHECK_OUT)].rpt]
set text [read $channel]
close $channel
set pins {}
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+/\S+)\s.*VIOLATED} $line -> name] && $name ni $pins} {
    lappend pins $name
  }
}
set channel [open $::env(FIX_CHECK_OUT) w]
foreach name $pins {
  puts $channel "$name [get_property [sta::find_pin $name] direction]"
}
close $channel
puts "bicm fix check: [llength $pins] pins over a limit"
