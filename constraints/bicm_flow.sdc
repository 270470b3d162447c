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

source $constraints/scan_ports_func.tcl

# implementation design rules
#
# The flow repairs data nets to 1 ns at the slow corner, well inside the
# library's 2.507 ns, and the sign-off mode constraints keep the library
# limits. Repairs made to the library limit came out a few percent over it
# after extraction and antenna diodes (run 36).
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]

# SHIFT gives scan_en 20 ns against scan_clk. Here it only needs its buffer
# tree and hold repair, so it is given a quarter of the CORE period.
set scan_enable_budget [expr {0.25 * 8.6956}]
set_input_delay {*}$core_outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
