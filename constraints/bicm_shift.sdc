source [file join [expr {[info exists ::env(BICM_CONSTRAINTS)] ? $::env(BICM_CONSTRAINTS) : "constraints"}] signoff_sdc.tcl]

# scan clock on every root
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Every test mux selects scan_clk and every port reset bypasses its
# synchronizer. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# derates and port electricals
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every port against scan_clk
#
# A scan flop keeps the checks on its data pin while scan_en is high, so every
# port that reaches a flop is timed here, the reset ports included.
set scan_outside [at_mean_arrival scan_clk]
set scan_budget [expr {0.50 * 40.0}]
set shift_in {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk scan_clk smp8_clk smp6_clk test_mode}} {
    lappend shift_in $port
  }
}
set_input_delay {*}$scan_outside -max $scan_budget $shift_in
set_input_delay {*}$scan_outside -min 0.0 $shift_in
set shift_out {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni {fa_clk fb_clk}} {
    lappend shift_out $port
  }
}
set_output_delay {*}$scan_outside -max $scan_budget $shift_out
set_output_delay {*}$scan_outside -min 0.0 $shift_out

# forwarded scan clock
#
# fa_clk and fb_clk carry scan_clk out through the CELL root, as they carry the
# CELL clock in FUNC8 and FUNC6, so each is a generated clock on its port and
# the framers' data counts from that pin. They take no output budget above,
# which would time the clock's falling edge as data against the next rising
# edge of scan_clk.
create_generated_clock -name fa_clk -source [get_ports scan_clk] -divide_by 1 [get_ports fa_clk]
create_generated_clock -name fb_clk -source [get_ports scan_clk] -divide_by 1 [get_ports fb_clk]
