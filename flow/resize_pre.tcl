# static test ports
#
# Case analysis holds test_mode at 0 in the flow, which leaves its net untimed,
# so buffer_ports skips it and repair_design sees no slew on it. It runs from
# the west pins to test multiplexers at both ends of the die. The constant is
# lifted for this repair only, after a port buffer is put beside the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {test_mode} {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [[$bterm getNet] getName] -buffer_name ${port}_port_buffer \
    -location [list [expr {$pin_x / double($dbu) + 5.0}] [expr {$pin_y / double($dbu)}]]]
  puts "resize: [get_full_name $buffer] added at the $port pin"
  unset_case_analysis [get_ports $port]
}
