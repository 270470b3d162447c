# The north CELL crossing buffer is removed and the fa_clk port buffer is cut
# from the tree. The clock figures must then fail on the north band and on
# fa_clk.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
odb::dbInst_destroy [$block findInst cell_cross_north]
set port_buffer [[lindex [[[$block findBTerm fa_clk] getNet] getITerms] 0] getInst]
[$port_buffer findITerm A] disconnect
write_db $::env(BAD_ODB)
