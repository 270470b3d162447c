# scan data ports in the functional modes
#
# With scan_en at 0 the scan data pins are not selected, but scan_in still
# reaches the first flop of each chain and the last flop still drives
# scan_out. They are timed against core_clk at half its period, the budget
# that SHIFT gives them against scan_clk.
set scan_budget [expr {0.50 * 8.6956}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
