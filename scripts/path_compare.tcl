# One timing path on the layout and extraction that a sign-off run wrote, for
# comparing the same endpoint in two configurations (release 1.2's base and
# release 1.3's ECO database). It reads the run's final database and SPEF
# from build/signoff/CONFIG and the kit's libraries of the corner, applies the
# mode's constraints and prints the worst path to PATH_TO in full. It judges
# nothing; sign-off's slack check does.
#
#   make path-compare PATH_CONFIG=bicm_eco PATH_TO='u_store[0].u_ram.u_sram/A_ADDR[5]' \
#        PATH_DELAY=min PATH_CORNER=fast PATH_MODE=FUNC8
set root [file normalize [file join [file dirname [info script]] ..]]
foreach name {PATH_RUN PATH_CORNER PATH_MODE PATH_TO PATH_DELAY FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set run $::env(PATH_RUN)
set corner $::env(PATH_CORNER)
set delay $::env(PATH_DELAY)

# standard-cell and SRAM corner names of each corner
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  error "PATH_CORNER is slow, typ or fast, not $corner"
}
lassign [dict get $corners $corner] corner_name sram_corner
if {$delay ni {min max}} {
  error "PATH_DELAY is min or max, not $delay"
}
set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib]
foreach size {512x64 512x32 1024x64} {
  lappend libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner.lib
}
set odb $run/layout/final.odb
set spef $run/parasitics/$corner_name.spef
foreach file [list $odb $spef] {
  if {![file exists $file]} {
    error "$file not found: run sign-off on the configuration first"
  }
}

suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb
set file [open $spef]
while {[gets $file line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $file
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set ::env(SIGNOFF_CORNER) $corner_name
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_MODE) $::env(PATH_MODE)
set ::clock_tree_built 1
cd $root
source constraints/bicm_[string tolower $::env(PATH_MODE)].sdc

set pins [get_pins -quiet $::env(PATH_TO)]
if {![llength $pins]} {
  error "no pin $::env(PATH_TO)"
}
report_checks -path_delay $delay -to $pins -format full_clock_expanded \
  -fields {slew cap fanout net} -digits 4
