# Each bound is at most the period of the faster clock of its pair, so that
# the bits of a Gray pointer, or a toggle and its held data, land within one
# capture cycle of each other. Hold is not checked between unrelated clocks.

# CORE and CFG into CELL: FIFO write pointers, FIFO words, NUC request toggle and data
set_max_delay 8.6956 -ignore_clock_latency -from [get_clocks {core_clk cfg_clk}] -to [get_clocks cell_clk]
set_false_path -hold -from [get_clocks {core_clk cfg_clk}] -to [get_clocks cell_clk]

# CELL into CORE and CFG: FIFO read pointers and answer counts, reset releases,
# NUC acknowledge toggles, late-answer flags
set_max_delay 8.6956 -ignore_clock_latency -from [get_clocks cell_clk] -to [get_clocks {core_clk cfg_clk}]
set_false_path -hold -from [get_clocks cell_clk] -to [get_clocks {core_clk cfg_clk}]

# CORE into both sample clocks: the rate select, bounded by the CORE period
set_max_delay 8.6956 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {smp8_clk smp6_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {smp8_clk smp6_clk}]

# both sample clocks into CORE: the open gate, bounded by the CORE period
set_max_delay 8.6956 -ignore_clock_latency -from [get_clocks {smp8_clk smp6_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {smp8_clk smp6_clk}] -to [get_clocks core_clk]

# SMP8 into SMP6: the SMP8 gate enable, bounded by the SMP8 period
set_max_delay 13.5633 -ignore_clock_latency -from [get_clocks smp8_clk] -to [get_clocks smp6_clk]
set_false_path -hold -from [get_clocks smp8_clk] -to [get_clocks smp6_clk]

# SMP6 into SMP8: the SMP6 gate enable, bounded by the SMP8 period
set_max_delay 13.5633 -ignore_clock_latency -from [get_clocks smp6_clk] -to [get_clocks smp8_clk]
set_false_path -hold -from [get_clocks smp6_clk] -to [get_clocks smp8_clk]

# The reset ports are asynchronous and reach only their two-flop synchronizers
# in these modes. One CORE period keeps their routes short, and hold is not checked.
set_max_delay 8.6956 -ignore_clock_latency -from [get_ports {core_rst_n cell_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cell_rst_n}]
