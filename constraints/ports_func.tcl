source [file join [expr {[info exists ::env(BICM_CONSTRAINTS)] ? $::env(BICM_CONSTRAINTS) : "constraints"}] signoff_sdc.tcl]

# derates and port electricals, ahead of the mean clock arrivals
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# baseband stream and register phase, west, against core_clk
set core_outside [at_mean_arrival core_clk]
set core_budget [expr {0.65 * 8.6956}]
set baseband_in [get_ports {bb_tdata[*] bb_tkeep[*] bb_tvalid bb_tlast}]
set baseband_out [get_ports {bb_tready cfg_phase}]
set_input_delay {*}$core_outside -max $core_budget $baseband_in
set_input_delay {*}$core_outside -min 0.0 $baseband_in
set_output_delay {*}$core_outside -max $core_budget $baseband_out
set_output_delay {*}$core_outside -min 0.0 $baseband_out

# register interface, west, against cfg_clk
set cfg_outside [at_mean_arrival cfg_clk]
set cfg_budget [expr {0.50 * 17.3913}]
set register_in [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
  axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set register_out [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
  axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_input_delay {*}$cfg_outside -max $cfg_budget $register_in
set_input_delay {*}$cfg_outside -min 0.0 $register_in
set_output_delay {*}$cfg_outside -max $cfg_budget $register_out
set_output_delay {*}$cfg_outside -min 0.0 $register_out

# framer A north and framer B south, against cell_clk
set cell_outside [at_mean_arrival cell_clk]
set cell_budget [expr {0.45 * $cell_period}]
set framer_in [get_ports {fa_req fb_req}]
set framer_out [get_ports {fa_ack fa_i[*] fa_q[*] fb_ack fb_i[*] fb_q[*]}]
set_input_delay {*}$cell_outside -max $cell_budget $framer_in
set_input_delay {*}$cell_outside -min 0.0 $framer_in
set_output_delay {*}$cell_outside -max $cell_budget $framer_out
set_output_delay {*}$cell_outside -min 0.0 $framer_out

# forwarded cell clock
#
# fa_clk and fb_clk carry the CELL clock out beside each framer port. They keep
# the framer budget like every other fa_ and fb_ port, and each is also a
# generated clock, so that the framer can be timed against the pin.
set_output_delay {*}$cell_outside -max $cell_budget [get_ports {fa_clk fb_clk}]
set_output_delay {*}$cell_outside -min 0.0 [get_ports {fa_clk fb_clk}]
create_generated_clock -name fa_clk -source [get_pins u_clk_rst.u_cell_or.u_cell/X] -divide_by 1 [get_ports fa_clk]
create_generated_clock -name fb_clk -source [get_pins u_clk_rst.u_cell_or.u_cell/X] -divide_by 1 [get_ports fb_clk]
