# core and its divided register clock
create_clock -name core_clk -period 8.6956 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# The divider register's own output stops the tree builder, so cfg_clk is
# defined on the CFG test mux that follows it.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_clk_rst.u_cfg_mux.u_cell/X]
set_clock_uncertainty -setup 0.522 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cfg_clk]

# sample clocks
create_clock -name smp8_clk -period 13.5633 [get_ports smp8_clk]
set_clock_uncertainty -setup 0.407 [get_clocks smp8_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp8_clk]

create_clock -name smp6_clk -period 18.0844 [get_ports smp6_clk]
set_clock_uncertainty -setup 0.543 [get_clocks smp6_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp6_clk]

# cell clock behind the rate mux
if {$cell_rate == 8} {
  set cell_source smp8_clk
  set cell_period 13.5633
  set idle_gate u_clk_rst.u_gate6.u_cell
} else {
  set cell_source smp6_clk
  set cell_period 18.0844
  set idle_gate u_clk_rst.u_gate8.u_cell
}

# The idle sample clock's gate is held shut, so that only the selected sample
# clock reaches the CELL tree, as the rate mux guarantees in this mode.
set_case_analysis 0 [get_pins $idle_gate/GATE]

# A combinational generated clock keeps OpenSTA from tracing the CELL latency
# through the register that drives the gate enable.
create_generated_clock -name cell_clk -combinational -source [get_ports $cell_source] \
  [get_pins u_clk_rst.u_cell_or.u_cell/X]
set cell_uncertainty [expr {$cell_rate == 8 ? 0.407 : 0.543}]
set_clock_uncertainty -setup $cell_uncertainty [get_clocks cell_clk]
set_clock_uncertainty -hold 0.05 [get_clocks cell_clk]
