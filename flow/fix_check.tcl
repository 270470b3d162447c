# Input pins over the library's slew or capacitance limits on sign-off's
# extraction of a database, one a line, and where FIX_CHECK_HOLD is 1,
# register data pins under the hold margin at fast in the mode
# FIX_CHECK_MODE (func8, func6 or shift) whose setup slack at slow leaves
# room for a buffer. The extraction leaves parasitics in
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
set mode [expr {[info exists ::env(FIX_CHECK_MODE)] ? $::env(FIX_CHECK_MODE) : "func8"}]
read_sdc $root/constraints/bicm_$mode.sdc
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
# Hold: a register's D, SCD or SCE pin under FIX_HOLD_MARGIN ns at fast,
# with more than FIX_HOLD_SETUP_ROOM ns of setup slack at slow in the same
# mode, so that an sg13g2_buf_1 before it (about 0.1 ns at slow) leaves
# setup met. Ports and other pins are left for the report.
set hold_margin [expr {[info exists ::env(FIX_HOLD_MARGIN)] ? $::env(FIX_HOLD_MARGIN) : 0.02}]
set setup_room [expr {[info exists ::env(FIX_HOLD_SETUP_ROOM)] ? $::env(FIX_HOLD_SETUP_ROOM) : 0.5}]
set hold_pins {}
set hold_left {}
if {[info exists ::env(FIX_CHECK_HOLD)] && $::env(FIX_CHECK_HOLD)} {
  set report [file rootname $::env(FIX_CHECK_OUT)]_hold.rpt
  report_checks -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin -format end -digits 3 > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+(?:\(\S+\)\s+)?\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> name hold]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "" || [lindex [split $name /] end] ni {D SCD SCE}} {
      lappend hold_left [format "%s %.3f not a register data pin" $name $hold]
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup <= $setup_room} {
      lappend hold_left [format "%s %.3f setup %s" $name $hold $setup]
      continue
    }
    if {$name ni $pins && $name ni $hold_pins} {
      lappend hold_pins $name
    }
  }
}
set channel [open [file rootname $::env(FIX_CHECK_OUT)]_hold_left.txt w]
foreach line $hold_left {
  puts $channel $line
}
close $channel

set channel [open $::env(FIX_CHECK_OUT) w]
foreach name $pins {
  puts $channel "$name [get_property [sta::find_pin $name] direction]"
}
foreach name $hold_pins {
  puts $channel "$name hold"
}
close $channel
puts "bicm fix check: $mode, [llength $pins] pins over a limit, [llength $hold_pins] register pins under the hold margin,\
  [llength $hold_left] hold endpoints left"

