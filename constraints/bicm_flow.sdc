# The flow closes FUNC8 with scan_en left free. FUNC8 has the shortest CELL
# period, and FUNC6 times the same paths with more time. Below the test muxes
# SHIFT runs through the same trees at 40 ns, and with scan_en free the shift
# paths through the scan multiplexers also get hold repair here.
set constraints [expr {[info exists ::env(BICM_CONSTRAINTS)] ? $::env(BICM_CONSTRAINTS) : "constraints"}]
set cell_rate 8
source $constraints/clocks_func.tcl
set_case_analysis 0 [get_ports test_mode]
source $constraints/ports_func.tcl
source $constraints/cdc.tcl

# scan ports against the CORE clock, so that the flow sees every port constrained
set scan_budget [expr {0.50 * 8.6956}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
