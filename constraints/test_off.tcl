# Functional modes hold the test muxes on their functional inputs and keep
# the scan multiplexers on the data path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
