set constraints [expr {[info exists ::env(BICM_CONSTRAINTS)] ? $::env(BICM_CONSTRAINTS) : "constraints"}]
set cell_rate 8
source $constraints/clocks_func.tcl
source $constraints/test_off.tcl
source $constraints/ports_func.tcl
source $constraints/scan_ports_func.tcl
source $constraints/cdc.tcl
