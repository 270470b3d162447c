# The new late-answer registers of u_intlv_a are taken out of their chain,
# each successor joined to the stage before, and left out of the chain file.
# The floorplan check and the scan shift simulation must then fail on the
# unbalanced chain and on the scan flops that no chain holds.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set names {answered late release_seen released wait_count\[0\] wait_count\[1\] wait_count\[2\]}
set removed {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set plain [regsub {\$.*} [$inst getName] {}]
  if {[string range $plain 0 9] ne "u_intlv_a." || [string range $plain 10 end] ni $names} continue
  set scan_data [$inst findITerm SCD]
  set source [$scan_data getNet]
  set next ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getMTerm] getName] eq "SCD" ||
        ([string match sg13g2_dllrq* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"))} {
      set next $iterm
    }
  }
  if {$source eq "NULL" || $next eq ""} {
    error "scan chain case: [$inst getName] is not stitched directly"
  }
  $next disconnect
  $next connect $source
  $scan_data disconnect
  lappend removed [$inst getName]
}
if {[llength $removed] < 2} {
  error "scan chain case: [llength $removed] new registers of u_intlv_a found, at least 2 needed"
}

set input [open [file dirname $::env(GOOD_ODB)]/bicm_scan_chains.txt]
set output [open $::env(BAD_DIR)/bicm_scan_chains.txt w]
foreach line [split [string trimright [read $input] \n] \n] {
  if {[lindex [split $line \t] 3] ni $removed} {
    puts $output $line
  }
}
close $input
close $output
write_db $::env(BAD_DIR)/[file tail $::env(GOOD_ODB)]
puts "scan chain case: [llength $removed] registers taken out of their chain"
