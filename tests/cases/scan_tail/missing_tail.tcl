# The register that ends chain 3 is renamed, as a netlist change would, so
# the stitch must stop on the missing tail rather than end the chain elsewhere.
read_db $::env(SCAN_TAIL_ODB)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [string first {u_bb_rx.port_data[27]$} [string map {\\ {}} [$inst getName]]] == 0} {
    $inst rename u_bb_rx.port_word_27
    incr renamed
  }
}
if {$renamed != 1} {
  error "scan tail case: found $renamed scan flops u_bb_rx.port_data\[27\] to rename"
}
source flow/scan_stitch.tcl
